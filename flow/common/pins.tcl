# PORT ORDER
# The bits of a port group, by name, in the order they take along an edge. With pin_index_order set
# in a level's settings, bus bits stand in index order (dictionary order of the names, so that bit 9
# comes before bit 10). Without it they keep the order of the released layouts, which sorted the
# ports' handles rather than their names, and so left bus bits out of index order.
proc port_bits {group} {
  set ports [get_ports -quiet $group]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "${group}\[*\]"]
  }
  if {[llength $ports] == 0} {
    error "floorplan: no port matches $group"
  }
  set names {}
  if {[info exists ::pin_index_order] && $::pin_index_order} {
    foreach port $ports {
      lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
  }
  foreach port [lsort -dictionary $ports] {
    lappend names [get_full_name $port]
  }
  return $names
}
