# netlist against netlist, register by register, for the ECO:
#   diff   the frozen and the patched synthesized netlists; writes the registers
#          whose next state differs, one a line, and fails if they can't be listed
#   prove  the patched synthesized netlist against the ECO's final netlist, with scan held off
package require json

lassign $argv mode run_dir golden candidate result
set libraries [lrange $argv 5 end]
set run_dir [file normalize $run_dir]
set result [file normalize $result]
file delete -force $run_dir
file mkdir $run_dir/in $run_dir/out

# registers are paired by name, without the suffix that synthesis gives their kind,
# because the patched synthesis maps some counters with other enables.
# the scan outputs are made inner wires, as in the proof against the RTL.
proc prepare {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {(\\[^ ]*)\$_[A-Z0-9]+(_[A-Z0-9]+)?_ } $text {\1 } text
  regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
  regexp -indices {module\s+fprs\s*\(([^;]*)\)\s*;} $text -> header
  set ports [string range $text {*}$header]
  regsub {,\s*scan_out\M|\mscan_out\s*,} $ports {} ports
  set text [string replace $text {*}$header $ports]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}
prepare $golden $run_dir/in/golden.v
prepare $candidate $run_dir/in/candidate.v

set file [open $run_dir/job.yaml w]
puts $file "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $file "verilog_design1_top: fprs"
puts $file "verilog_design2_top: fprs"
puts $file "liberty_files: \['[join $libraries {', '}]'\]"
if {$mode eq "diff"} {
  puts $file "mode: strict"
  puts $file "registers: paired"
} else {
  puts $file "mode: replace"
}
puts $file "clock: \[clk\]"
puts $file "constants: {scan_en: 0}"
puts $file "threads: 8"
puts $file "budget_wall_s: 1800"
puts $file "max_reported_differences: 1000"
puts $file "report_json: out/report.json"
puts $file "log_file: out/eqcheck.log"
close $file

# a difference found early can leave other points undecided on a loaded
# machine, so a diff that ends so is run again, three times at most
cd $run_dir
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
  set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
  if {![file exists out/report.json]} {
    puts stderr "eco equivalence: no report; $message"
    exit 1
  }
  set file [open out/report.json]
  set report [json::json2dict [read $file]]
  close $file
  set verdict [dict get $report verdict]
  set undecided 0
  if {[dict exists $report diagnosis undecided]} {
    set undecided [dict get $report diagnosis undecided]
  }
  if {$mode ne "diff" || $undecided == 0} break
  puts "eco diff: attempt $attempt left $undecided points undecided"
}

if {$mode eq "prove"} {
  set output [open $result w]
  puts $output "verdict $verdict"
  close $output
  if {$code != 0 || $verdict ne "EQUIVALENT"} {
    puts "FAIL eco equivalence: $verdict (exit $code)"
    exit 1
  }
  puts "pass eco equivalence: the ECO netlist equals the patched synthesized netlist"
  exit 0
}

# diff: only a difference that the tool proved, listed in full, names a register
set comparison [dict get $report comparison]
if {$code != 1 || $verdict ne "NOT-EQUIVALENT"} {
  puts "FAIL eco diff: $verdict (exit $code); the changed registers are not known"
  exit 1
}
if {[dict get $comparison differences_truncated] || $undecided > 0} {
  puts "FAIL eco diff: the list of differences was cut short, $undecided points undecided"
  exit 1
}
set registers {}
foreach difference [dict get $comparison differences] {
  set point [dict get $difference golden]
  if {![regexp {^(.*):data$} $point -> register]} {
    puts "FAIL eco diff: $point is not a register's data"
    exit 1
  }
  regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)?_$} $register {} register
  lappend registers $register
}
set registers [lsort -unique $registers]
set output [open $result w]
puts $output [join $registers \n]
close $output
puts "eco diff: [llength $registers] registers differ: [join $registers {, }]"
