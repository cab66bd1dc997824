run,commit,stage,lanes,cells,flops,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,note
r01-synth-lanes2,42322df,synth,2,42290,10674,-1.33,,,,,827948,first synthesis of the whole RTL
r01-synth-lanes1,42322df,synth,1,36604,10016,-1.23,-30.85,,,,748098,first synthesis of the whole RTL
r02-place,58446c9,place,1,42642,10016,0.315,0.000,,34 edges (38 tracks),,941982,floorplan at 53% and 1.6:1; scan swapped and stitched; repair_design only
r04-signoff,28e0539,signoff,1,46421,10016,0.819,0.000,0.061,0,0,985415,whole sign-off: SIGNOFF PASS; DRC density not checked
