# laypnr: before global routing of the top
# The repairs' cures against crosstalk are off: no limit asks for them, and
# around the tiles they buffered every net that passes over or into a tile,
# tens of thousands of cells, and overflowed the feeder strip.
set_signoff_parts -noise_cures 0 -block_copies 0
