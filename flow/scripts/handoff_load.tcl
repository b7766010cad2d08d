proc fail {reason} {
  puts "HANDOFF FAIL: $reason"
  exit 1
}

foreach name {CORNER ODB SPEF SDC OUT PLATFORM_DIR MACRO_NAMES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
}

# LIBERTY
# Only this corner's cells are read, so that no arc comes from another corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_files {}
foreach vt {L SL R} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The macros have a typical view only, which is read at every corner.
foreach name $::env(MACRO_NAMES) {
  lappend lib_files $lib_dir/$name.lib
}
foreach file $lib_files {
  if {![file exists $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}

# DESIGN
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
set unmapped {}
dict for {name type} $masters {
  if {$type in {CORE_SPACER CORE_WELLTAP}} continue
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend unmapped $name
  }
}
if {[llength $unmapped]} {
  fail "no $corner Liberty cell for [join $unmapped {, }]"
}

# PARASITICS
# Read ahead of the SDC, so that the port budgets' reference registers are
# chosen on extracted clock arrivals.
if {![file exists $::env(SPEF)]} {
  fail "no SPEF file $::env(SPEF)"
}
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
# func.sdc gives the functional mode as sign-off reads it, with scan_en held low.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
