# ==============================================================================
# clock_macro_false.sdc
# Functional constraints without paths into one macro's write side
# ==============================================================================

source constraints/pcl_func.sdc

set_false_path -to [get_pins {g_record\[2\].u_record_bank.u_regfile/w*_in*}]
