# netlist against netlist, register by register, for the ECO:
#   diff   the frozen and the patched synthesized netlists; writes the registers
#          whose next state differs, one a line, and fails unless every
#          compare point is decided
#   prove  the patched synthesized netlist against the ECO's final netlist, with scan held off
# diff -gated takes clock gates as enables of their flip-flops,
# for a derivative that gates register banks, and leaves the judging of its
# list, which may be empty, to the caller.
#
# The diff runs in rounds. The tool's search ends at the first frame in which
# a compare point fails, so a failing run proves some differences and can leave
# other points undecided; how many depends on the timing of its threads. Each
# failing round adds the registers whose differences it proved, and the next
# round cuts them: their data pins are driven, in both netlists, from one new
# input each, so they compare equal and every other point is compared as
# before. The diff ends with the round that proves the designs equal with the
# listed registers cut, where no point is left undecided.
package require json

# diff -added NAMES: registers that only the candidate has. Each is replaced by a new
# input eco_added_N, in both netlists, so that they need no partner, and any register
# that reads one compares against a free value.
set gated 0
set added {}
while {[string match -* [lindex $argv 1]]} {
  switch -- [lindex $argv 1] {
    -gated { set gated 1; set argv [lreplace $argv 1 1] }
    -added { set added [lindex $argv 2]; set argv [lreplace $argv 1 2] }
    default { puts "FAIL eco diff: unknown option [lindex $argv 1]"; exit 1 }
  }
}
lassign $argv mode run_dir golden candidate result
set libraries [lrange $argv 5 end]
set run_dir [file normalize $run_dir]
set result [file normalize $result]
set golden [file normalize $golden]
set candidate [file normalize $candidate]
file delete -force $run_dir
file mkdir $run_dir

# registers are paired by name, without the suffix that synthesis gives their kind,
# because the patched synthesis maps some counters with other enables.
# the scan outputs are made inner wires, as in the proof against the RTL.
# each register in cut has its data pin driven from a new input eco_cut_N.
# with gates taken as enables the cut register's clock is also taken from ahead
# of its gates, or its enable would still differ and the cut would hold nothing.
proc prepare {source target cut {replaced {}}} {
  global gated added
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {(\\[^ ]*)\$_[A-Z0-9]+(_[A-Z0-9]+)?_ } $text {\1 } text
  regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
  set gate_input {}
  if {$gated} {
    foreach {-> pins} [regexp -all -inline {\mICG\w*\s+\S+\s*\(([^;]*)\);} $text] {
      if {[regexp {\.GCLK\(\s*([^\s)]+)\s*\)} $pins -> output] && [regexp {\.CLK\(\s*([^\s)]+)\s*\)} $pins -> input]} {
        dict set gate_input $output $input
      }
    }
  }
  set inputs {}
  set index 0
  foreach register $replaced {
    set name "\\$register "
    set start [string first $name $text]
    if {$start < 0 || [string first $name $text [expr {$start + 1}]] >= 0} {
      puts "FAIL eco diff: added register $register is not found once in $source"
      exit 1
    }
    set end [expr {[string first ");" $text $start] + 1}]
    if {![regexp {\.QN?\(\s*([^\s)]+)\s*\)} [string range $text $start $end] -> output]} {
      puts "FAIL eco diff: added register $register has no output in $source"
      exit 1
    }
    set begin [expr {[string last "\n" $text $start] + 1}]
    set text [string replace $text $begin $end "  assign $output = eco_added_$index;"]
    incr index
  }
  for {set index 0} {$index < [llength $added]} {incr index} {
    lappend inputs eco_added_$index
  }
  set index 0
  foreach register $cut {
    set name "\\$register "
    set start [string first $name $text]
    if {$start < 0 || [string first $name $text [expr {$start + 1}]] >= 0} {
      puts "FAIL eco diff: register $register is not found once in $source"
      exit 1
    }
    set end [string first ");" $text $start]
    set pin [string first ".D(" $text $start]
    if {$pin < 0 || $pin > $end} {
      puts "FAIL eco diff: register $register has no data pin in $source"
      exit 1
    }
    set close [string first ")" $text $pin]
    set text [string replace $text [expr {$pin + 3}] [expr {$close - 1}] eco_cut_$index]
    set pin [string first ".CLK(" $text $start]
    if {$gated && $pin >= 0 && $pin < [string first ");" $text $start]} {
      set close [string first ")" $text $pin]
      set clock [string trim [string range $text [expr {$pin + 5}] [expr {$close - 1}]]]
      while {[dict exists $gate_input $clock]} {
        set clock [dict get $gate_input $clock]
      }
      set text [string replace $text [expr {$pin + 5}] [expr {$close - 1}] $clock]
    }
    lappend inputs eco_cut_$index
    incr index
  }
  regexp -indices {module\s+fprs\s*\(([^;]*)\)\s*;} $text header ports
  set list [string range $text {*}$ports]
  regsub {,\s*scan_out\M|\mscan_out\s*,} $list {} list
  set declarations ""
  foreach input $inputs {
    append list ", $input"
    append declarations "\n  input $input;"
  }
  set text [string replace $text [lindex $header 1] [lindex $header 1] ";$declarations"]
  set text [string replace $text {*}$ports $list]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

# one run of the tool in folder: returns its exit code and report
proc check {folder mode cut} {
  global golden candidate libraries gated added
  file mkdir $folder/in $folder/out
  prepare $golden $folder/in/golden.v $cut
  prepare $candidate $folder/in/candidate.v $cut $added
  set file [open $folder/job.yaml w]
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
  if {$gated} {
    puts $file "clock_gates: as_enables"
  }
  puts $file "constants: {scan_en: 0}"
  puts $file "threads: 8"
  puts $file "budget_wall_s: 1800"
  puts $file "max_reported_differences: 1000"
  puts $file "report_json: out/report.json"
  puts $file "log_file: out/eqcheck.log"
  close $file
  cd $folder
  set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
  set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
  if {![file exists out/report.json]} {
    puts "FAIL eco equivalence: no report in $folder; $message"
    exit 1
  }
  set file [open out/report.json]
  set report [json::json2dict [read $file]]
  close $file
  return [list $code $report]
}

proc undecided {report} {
  if {[dict exists $report diagnosis undecided]} {
    return [dict get $report diagnosis undecided]
  }
  return 0
}

if {$mode eq "prove"} {
  lassign [check $run_dir prove {}] code report
  set verdict [dict get $report verdict]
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

# diff: a register is listed only for a difference that the tool proved
set registers {}
set limit 20
for {set round 1} {$round <= $limit} {incr round} {
  lassign [check $run_dir/round$round diff $registers] code report
  set verdict [dict get $report verdict]
  set left [undecided $report]
  if {$code == 0 && $verdict eq "EQUIVALENT"} {
    if {$left != 0} {
      puts "FAIL eco diff: round $round is equivalent with $left points undecided"
      exit 1
    }
    puts "eco diff: round $round proved every other point equal, with [llength $registers] registers cut"
    break
  }
  if {$code != 1 || $verdict ne "NOT-EQUIVALENT"} {
    puts "FAIL eco diff: round $round gave $verdict (exit $code); the changed registers are not known"
    exit 1
  }
  set found {}
  foreach difference [dict get $report comparison differences] {
    set point [dict get $difference golden]
    if {![regexp {^(.*):data$} $point -> register]} {
      puts "FAIL eco diff: $point is not a register's data"
      exit 1
    }
    regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)?_$} $register {} register
    if {$register in $registers} {
      puts "FAIL eco diff: round $round found $register, which it had cut"
      exit 1
    }
    lappend found $register
  }
  set found [lsort -unique $found]
  if {[llength $found] == 0} {
    puts "FAIL eco diff: round $round is not equivalent and names no difference"
    exit 1
  }
  set noun [expr {[llength $found] == 1 ? "register" : "registers"}]
  puts "eco diff: round $round proved [llength $found] $noun different, $left points left undecided"
  lappend registers {*}$found
}
if {$round > $limit} {
  puts "FAIL eco diff: no round proved the rest equal in $limit rounds"
  exit 1
}
if {[llength $registers] == 0 && !$gated} {
  puts "FAIL eco diff: no register differs; the patch changed nothing"
  exit 1
}
set registers [lsort $registers]
set output [open $result w]
puts $output [join $registers \n]
close $output
puts "eco diff: [llength $registers] registers differ: [join $registers {, }]"
