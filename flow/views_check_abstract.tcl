foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_lef $::env(ABSTRACT_FILE)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  puts "abstract: no macro $::env(TOP) in $::env(ABSTRACT_FILE)"
  exit 1
}

set failures 0

# outline
set die [$block getDieArea]
set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set macro_size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {$die_size ne $macro_size} {
  puts "abstract: size $macro_size, die $die_size"
  incr failures
}

# pins, with their direction and shapes
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getIoType]
  if {![llength [$mterm getMPins]]} {
    puts "abstract: pin [$mterm getName] has no shape"
    incr failures
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    puts "abstract: port $name is missing"
    incr failures
  } elseif {[dict get $pins $name] ne $direction} {
    puts "abstract: pin $name is [dict get $pins $name], the layout's port is $direction"
    incr failures
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    puts "abstract: pin $name is not a port of the layout"
    incr failures
  }
}

puts "abstract: [dict size $pins] pins, [dict size $ports] ports in the layout, $failures failures"
exit [expr {$failures > 0}]
