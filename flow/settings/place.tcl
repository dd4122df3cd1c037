# Regions hold the units that the plan puts in one place. Other cells may
# enter them.
set place_density 0.62
set regions [subst {
    normalizer {{u_rsqrt.* u_recip.* u_pair_buffer.* u_lag*.* u_status.* u_pixel.*}
                {1725 0 2475 705  1800 705 2475 975}}
    registers  {{u_reg_if.* u_reg_reset.*}
                {0 870 320 1640}}
    hub        {{u_input.* u_rows.* u_sched.* u_window.* g_lane*.u_lane.u_select.*}
                {$hub_box  1482 835 1795 978}}
}]

# Each lane keeps to the channel that its bank's pins face and to the spine
# beside it, which leads up to the hub.
set lane_channel 130.0
set spine {723 0 1010 832}
