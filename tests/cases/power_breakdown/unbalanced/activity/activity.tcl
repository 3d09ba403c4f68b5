set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(r_state\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(r_state\$_DFF_P_.QN)" {1e+06 0.5}
set "::so::activity(u_memory.u_macro.ce_in)" {2e+08 0.1}
set "::so::activity(u_memory.u_macro.clk)" {2e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [get_full_name $object]
    }
}
