export DESIGN_NAME = kimberley_hse
export PLATFORM = asap7
export CORE_AREA = 2 2 46 156.7
