# A layout whose main reset reaches the status request late. The rst_n wire into the
# reset synchronizer's output register takes 7 ns and the reset wire into the request
# register 2 ns, each within its recovery bound. The request register's clear arc,
# which no constraint times, takes 8 ns.
set synchronizer [get_cells {u_main_reset.stage2$*}]
set request [get_cells {u_cdc.status_request$*}]
foreach {cell wire} [list $synchronizer 7.0 $request 2.0] {
    set load [get_pins "[get_full_name $cell]/RESET_B"]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $load -max $wire
}
set_assigned_delay -cell -from [get_pins "[get_full_name $request]/RESET_B"] \
    -to [get_pins "[get_full_name $request]/Q"] -max 8.0
