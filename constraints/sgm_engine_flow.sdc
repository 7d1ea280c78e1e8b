# The flow times the functional mode with scan_en and test_mode left free.
set ::test_pins_free 1
source $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc
