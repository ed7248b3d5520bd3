add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# An M5 strap pair that straddles a macro edge gets no vias to the macro, so the pattern is shifted
# until every pair clears both column edges.
proc strap_offset_clear_of_macros {} {
  set edges [list $::macro_width [expr {$::width - $::macro_width}]]
  for {set offset 0.3} {$offset < $::m5_strap_pitch} {set offset [expr {$offset + 0.096}]} {
    set clear 1
    for {set x $offset} {$x < $::width} {set x [expr {$x + $::m5_strap_pitch}]} {
      foreach edge $edges {
        if {$x < $edge + 0.2 && $x + 0.312 > $edge - 0.2} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $offset
    }
  }
  error "pdn: no M5 strap offset clears the macro edges"
}

# CORE GRID
# M6 straps sit in the gaps between the reserved bands, one pair in every band pitch, and carry the
# partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch \
  -offset [strap_offset_clear_of_macros]
add_pdn_stripe -grid core -layer M6 -width $band_strap_width -spacing $band_strap_spacing \
  -pitch $band_pitch -offset [band_strap_offset $height]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
