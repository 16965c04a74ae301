run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-u1,synthesis,,,,,,32887,66140,synthesis.rst
synth-u2,synthesis,,,,,,36980,95791,synthesis.rst
synth-u3,synthesis,,,,,,42248,132686,synthesis.rst
place-1,placement,-499.7,-340507,-4.1,,,44737,,place-1.rst
place-2,placement,-157.5,-4536,-5.4,,,44360,178699,place-2.rst
place-3,placement,-141.9,-3990,-12.0,,,38652,128262,place-3.rst
