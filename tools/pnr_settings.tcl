# Settings of the place-and-route tool that only it knows, sourced by the
# top's stages and the slice's route stage. Repair may spend this much area per unit of period, and
# closes every end within reach once the worst stays missed. Buffers of every
# size serve the long nets.
set_opt_config -area_per_period 40 -close_reachable 1 -disable_buffer_pruning 1

# No limit asks for sharper edges on nets that neighbours throw, such as the
# crossbar's and the pool's long nets over the slices and into their inputs.
# The cures put some 22,000 buffers on them, every 20 to 50 um, where slew
# and load limits alone ask for none.
set_signoff_parts -noise_cures 0

# A repair pass that loses ground is taken back, wiring and all.
proc repair_trial_begin {} {
  begin_trial
}
proc repair_trial_end {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}
