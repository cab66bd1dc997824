run,commit,stage,lanes,cells,flops,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,note
r01-synth-lanes2,42322df,synth,2,42290,10674,-1.33,,,,,827948,first synthesis of the whole RTL
r01-synth-lanes1,42322df,synth,1,36604,10016,-1.23,-30.85,,,,748098,first synthesis of the whole RTL
