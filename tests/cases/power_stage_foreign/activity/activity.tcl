set "::so::activity(no_such_port)" {1e+09 0.5}
set "::so::activity(u_elsewhere.u_flop.CLK)" {2e+09 0.5}
set "::so::activity(u_elsewhere.u_flop.D)" {1e+08 0.25}
set "::so::activity(u_elsewhere.u_flop.QN)" {1e+08 0.75}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $pin {*}$::so::activity($name) }
}
