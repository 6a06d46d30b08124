set "::so::activity(clk)" {2.8e+08 0.5}
set "::so::activity(data_in\[1\])" {1e+06 0.5}
set "::so::activity(u_core.u_clock_gate.u_cell.CLK)" {2.8e+08 0.5}
set "::so::activity(u_core.u_clock_gate.u_cell.GATE)" {1e+06 0.25}
set "::so::activity(u_core.u_clock_gate.u_cell.GCLK)" {7e+07 0.125}
set "::so::activity(u_core.u_clock_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_core.count\[0\]\$_DFF_P_.CLK)" {7e+07 0.125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
