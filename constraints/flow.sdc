# tdec flow constraints

source constraints/func.sdc

# Test interface
# Leave scan_en free in the flow, so that repair sees the chain paths of the shift mode and fixes their
# hold. The sign-off modes hold it by case analysis instead.
unset_case_analysis [get_ports scan_en]
