# The flow times the functional clocks and budgets with scan_en left free, so that the shift paths into SI get hold
# repair as well.
set ::trc_scan_free 1
source constraints/func.sdc
source constraints/common.sdc

# SCAN ENABLE
# scan_en itself switches only between cycles of the 10 ns shift clock, and sign-off holds it in both modes. Its
# own paths to the scan flops' SE pins and the clock gates are left untimed, or repair would build its tree and
# pad its 9,500 loads for a 1 GHz change.
set_false_path -from [get_ports scan_en]
