# Constraints of one mode on a placed slice
# The mode fails on every warning that the timer gives while it reads the
# SDC, such as an object that matches nothing, and on every gap that
# check_setup finds, such as an unconstrained endpoint.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}
read_db $::env(ODB_FILE)

set mode $::env(MODE)
set failures {}

proc warnings_in {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# The flow leaves the test ports free while it places, and keeps its own
# margins, and sign-off does neither
unset -nocomplain ::env(SDC_FREE_TEST_PORTS)
unset -nocomplain ::env(SDC_LAYOUT_MARGINS)

# SDC
utl::teeStringBegin
set read_failed [catch {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
} message]
set read_log [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "the SDC stops with an error: $message"
}
foreach line [warnings_in $read_log] {
  lappend failures "reading the SDC: $line"
}
set clocks [llength [all_clocks]]
if {!$clocks} {
  lappend failures "the SDC defines no clock"
}

# Gaps
utl::teeStringBegin
set check_failed [catch {check_setup -verbose} message]
set check_log [utl::teeStringEnd]
if {$check_failed} {
  lappend failures "check_setup stops with an error: $message"
}
foreach line [warnings_in $check_log] {
  lappend failures "check_setup: $line"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL constraints ($mode): $failure"
  }
  exit 1
}
puts "Constraints ($mode): $clocks clock(s), the SDC reads without a warning and check_setup finds no gap"
