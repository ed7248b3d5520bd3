# Settings of laypnr's own, which OpenROAD's commands do not have. flow/ sources this file after a
# stage has loaded its database, where the make include names it in PNR_HOOK.
if {$::env(FLOW_LEVEL) eq "top"} {
  # Every port keeps a buffer of its own through placement and repair, and repair may spend more area
  # on slack, since the top's own cells take a small share of its area (RSZ-9933 on T6 and T7).
  set_opt_config -keep_port_buffers 1 -area_per_period 20
}
