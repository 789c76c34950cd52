# SHIFT CONSTRAINTS
# In shift the SDC holds SE at 0 at every clock gate while scan_en is 1,
# and the timer warns on each gate (STA-1521) before it takes the case
# value. Those warnings alone are accepted. Any other warning still stops
# the stage, as the flow's own reader does.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "SDC failed: $message"
  }
  foreach line [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log] {
    if {[regexp {^\[WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin \S+/u_icg/SE\.$} $line]} {
      continue
    }
    utl::error FLW 2 "SDC read with a warning: $line"
  }
}
