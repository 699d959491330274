# Release 1.2 ECO database DEF and netlist, as make eco rebuilt them (the DEF equal to runs r19 and r20, SHA-256 f443a5f6...)
f443a5f688e61443d5a9d2b96828ae64b37445e0383b8780b619166e290f0939  build/flow/results/asap7/snohomish_brd/eco1/6_final.def
8dc7ef5cd158eeefe920eda4222d6ea208e784571811e83cfe2ec2eba756162d  build/flow/results/asap7/snohomish_brd/eco1/6_final.v
