# eqcheck refuses links and inputs beside its job, so the run goes in the real folder with the inputs one below.
lassign $argv run_dir reference netlist stages
set libraries [lrange $argv 4 end]
set run_dir [file normalize $run_dir]
file delete -force $run_dir
file mkdir $run_dir/in $run_dir/out

file copy $reference $run_dir/in/reference.v
file copy $reference.boxes $run_dir/in/reference.v.boxes
file copy $stages $run_dir/in/stages

# the scan outputs are not in the reference, so the netlist's copy keeps them as inner wires.
set file [open $netlist]
set text [read $file]
close $file
regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
regexp -indices {module\s+fprs\s*\(([^;]*)\)\s*;} $text -> header
set ports [string range $text {*}$header]
regsub {,\s*scan_out\M|\mscan_out\s*,} $ports {} ports
set text [string replace $text {*}$header $ports]
set file [open $run_dir/in/netlist.v w]
puts -nonewline $file $text
close $file

set file [open $run_dir/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $file "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $file "verilog_design1_top: fprs"
puts $file "verilog_design2_top: fprs"
puts $file "liberty_files: \['[join $libraries {', '}]'\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \[clk\]"
puts $file "constants: {scan_en: 0}"
puts $file "hints: \['in/stages'\]"
puts $file "threads: 8"
puts $file "budget_wall_s: 1800"
puts $file "report_json: out/report.json"
puts $file "log_file: out/eqcheck.log"
close $file

cd $run_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
    puts stderr "equivalence: $message"
    exit 1
}
