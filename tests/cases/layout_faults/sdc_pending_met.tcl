# the constraints as they are, with the setup items listed as pending although they are met
file copy -force $::env(FAULT_INPUT) $::env(FAULT_OUTPUT)
