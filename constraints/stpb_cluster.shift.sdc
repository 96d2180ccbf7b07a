# Cluster constraints, scan shift mode

set sdc_mode shift
set core_period 50.0
set cfg_period 50.0

# Test controls in this mode
set test_mode_value 1
set scan_en_value 1

# Port budgets in ns: 20% of the shift period at every port
set sas_budget 10.0
set sata_budget 10.0
set axi_budget 10.0
set test_budget 10.0

source [file join [file dirname [info script]] stpb_cluster.common.sdc]
