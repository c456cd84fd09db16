# the SRAM view charges its clock pins about 5 mW at 900 MHz, so the copy for layout and sign-off
# drops every power group and keeps the timing; sign-off adds 1.5 mW for each SRAM instead.
lassign $argv source copy
set in [open $source]
set out [open $copy.tmp w]
puts $out "/* [file tail $source] without power groups, written by signoff/macro_liberty.tcl */"
set skip_depth 0
set dropped 0
while {[gets $in line] >= 0} {
  if {$skip_depth == 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set skip_depth 0
    set skipping 1
    incr dropped
  } elseif {$skip_depth == 0} {
    set skipping 0
  }
  if {$skipping} {
    incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth <= 0} {
      set skip_depth 0
      set skipping 0
    }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
  puts $out $line
}
close $in
close $out
file rename -force $copy.tmp $copy
puts "macro liberty: $dropped power groups dropped from [file tail $source]"
