# laypnr builds a pin's set_clock_latency into the tree with -latency_as_skew and then removes it,
# which gives the port registers their offsets. Plain OpenROAD would keep such latencies as ideal,
# so they are set here and not in the stage. -max_skew bounds the skew that the builder otherwise
# spends on data paths, and -no_gate_clones keeps the clock gates that equivalence checking pairs.
foreach key [dict keys $port_register_pins] {
  lassign [split $key ,] clock kind
  if {$kind eq "input"} {
    set_clock_latency [expr {-[dict get $input_lead_aim $clock]}] [dict get $port_register_pins $key]
  } else {
    set_clock_latency [dict get $output_lag_aim $clock] [dict get $port_register_pins $key]
  }
}
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -max_skew $clock_max_skew -no_gate_clones -latency_as_skew
