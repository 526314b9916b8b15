# A layout whose two configuration crossings each take 7 ns of wire into the
# synchronizer's first stage. Both still meet the constraints' bound of one clk period.
foreach capture {u_cdc.u_config_request_sync.stage1 u_cdc.u_config_acknowledge_sync.stage1} {
    set load [get_pins "$capture\$*/D"]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $load -max 7.0
}
