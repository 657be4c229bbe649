# Layout reader of the checks

# Read a DEF with the kit's views, or a database as it is
if {[string match *.def $::env(LAYOUT_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_FILE)
} else {
  read_db $::env(LAYOUT_FILE)
}
