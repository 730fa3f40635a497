set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(count\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_skew.u_macro.wclk)" {2e+09 0.5}
set "::so::activity(u_skew.u_macro.rclk)" {2e+09 0.5}
set "::so::activity(u_skew.u_macro.wen_in)" {5e+08 0.25}
set "::so::activity(u_skew.u_macro.ren_in)" {1e+09 0.5}
set "::so::activity(u_coef.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_coef.u_macro.ce_in)" {2e+08 0.1}
set "::so::activity(u_coef.u_macro.we_in)" {1e+08 0.05}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
