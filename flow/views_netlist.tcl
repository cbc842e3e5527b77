read_db $::env(BUILD)/final.odb

# The plain netlist leaves out fill and decap cells, which have supply pins only;
# the powered one keeps every instance of the layout.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend fill [$master getName]
    }
  }
}
puts "left out of krems_fpf.v: $fill"

write_verilog -remove_cells $fill $::env(VIEWS_DIR)/krems_fpf.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/krems_fpf_pg.v
