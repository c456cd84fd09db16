set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [string match SDFH* $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavour]} {
    error "scan: [$inst getName] is a $master_name, which has no scan equivalent"
  }

  # same drive and flavour, same name; SDFH has only QN, as DFFHQN
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# the clock gate passes the clock while scan_en is high
set clock_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    puts "scan: test enable of [$inst getName] moved to $scan_enable_port"
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr clock_gates
}
puts "scan: $clock_gates clock gates enabled by $scan_enable_port"
