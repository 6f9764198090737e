export DESIGN_NAME = hse_engine
export PLATFORM = asap7
export MEMORY_COLUMNS = MY:bank0,bank1 R0:bank2,bank3 R0:line,out
export PIN_SIDES = *:north
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
