# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -m slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
