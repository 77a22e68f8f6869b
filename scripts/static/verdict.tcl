# ===========================================================================
# verdict.tcl : verdict lines and report file of the static checks
# ===========================================================================

set failures 0
set report_lines {}
set report_details {}

proc verdict {item passed detail} {
  global failures report_lines
  set line [format "%-4s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  lappend report_lines $line
  if {!$passed} {
    incr failures
  }
}

proc note {text} {
  global report_lines
  puts "NOTE  $text"
  lappend report_lines "NOTE  $text"
}

# Text of a report command, kept for the report file
proc detail {title command} {
  global report_details
  sta::redirect_string_begin
  uplevel 1 $command
  lappend report_details "$title\n[string repeat - [string length $title]]\n[sta::redirect_string_end]"
}

# Ends the session with the verdicts on top of the report, and any failure
# in the exit status
proc finish {} {
  global failures report_lines report_details
  set summary "$failures checks failed"
  puts $summary
  set file [open $::env(REPORT) w]
  puts $file [join [concat $report_lines [list $summary ""] $report_details] "\n"]
  close $file
  exit [expr {$failures > 0}]
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    verdict input/$variable 0 "not given"
    return ""
  }
  set path $::env($variable)
  if {![file readable $path]} {
    verdict input/$variable 0 "$path is missing"
    return ""
  }
  return $path
}
