# synthesis: gatesyn runs tools/synth.tcl, whose settings come from the environment
SYNTH := gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD's Tcl; -exit ends the session after the script
LAYOUT := laypnr -exit

# simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# pictures, which laypnr can't draw, come from the open OpenROAD
PICTURE := openroad -no_init -exit
