# the flow leaves scan_en free, so that the shift paths between scan flops get hold repair too;
# the functional and shift modes of sign-off hold it by case analysis
unset_case_analysis [get_ports scan_en]
