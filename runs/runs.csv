run,date,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,utilization,cells
lane-synth-1,2026-12-22,53a4622+,dfe_lane,synthesis,2,,,,,3847.8,,28648
lane-place-1,2026-12-22,53a4622+,dfe_lane,global placement,-26.2,-74.7,-136.0,0.0993,,4286.3,58.27,30773
lane-taps-1,2026-12-22,6cb252f,dfe_lane,synthesis,1,,,,,3145.5,,23105
lane-taps-2,2026-12-22,6cb252f,dfe_lane,synthesis,2,,,,,3902.2,,29087
lane-taps-3,2026-12-22,6cb252f,dfe_lane,synthesis,0,,,,,4550.5,,33817
lane-place-2,2026-12-22,6cb252f,dfe_lane,global placement,24.7,0.0,-136.3,0.0987,,4344.4,58.40,31246
lane-place-3,2026-12-22,6cb252f,dfe_lane,global placement,17.4,0.0,-134.9,0.0996,,4359.2,58.59,31456
lane-place-4,2026-12-22,6cb252f,dfe_lane,global placement,8.4,0.0,-134.9,0.0978,,4341.8,58.36,31291
lane-place-mux,2026-12-22,6cb252f+,dfe_lane,global placement,-10.0,-26.3,-135.8,0.0973,,4334.6,58.36,30820
