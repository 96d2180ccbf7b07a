# Cluster constraints, functional mode

set sdc_mode func
set core_period 13.333

# Write cfg_clk as exactly twice core_clk. It is divided from core_clk outside the block, and
# 26.667 ns would drift 1 ps a cycle against core_clk, so the timer would pair edges 1 ps apart.
set cfg_period [expr {2 * $core_period}]

# Test controls in this mode
set test_mode_value 0
set scan_en_value 0

# Port budgets in ns
set sas_budget 7.3
set sata_budget 4.7
set axi_budget 12.0
set test_budget [expr {0.2 * $core_period}]

source [file join [file dirname [info script]] stpb_cluster.common.sdc]
