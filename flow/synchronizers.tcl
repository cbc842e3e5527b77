# krems_sync and krems_reset_sync instances named in the rtl
proc sync_instances {} {
  set instances {}
  foreach file [glob rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match instance} [regexp -all -inline {(?:^|\n)\s*krems_(?:reset_)?sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
      lappend instances $instance
    }
  }
  return [lsort -unique $instances]
}

# The first register of both synchronizers is called stage.
proc is_first_stage {name instances} {
  foreach instance $instances {
    if {[regexp "(^|\[./\])$instance\[./\]stage\\M" $name]} {
      return 1
    }
  }
  return 0
}
