if {![llength $argv]} {
  puts "sdc: usage: views_check_sdc.tcl SDC..."
  exit 1
}

set failures 0
set checked {}

proc failure {message} {
  puts "FAIL sdc $message"
  incr ::failures
}

# A chip reads the handed-off constraints without the layout flow's
# environment, so no command of theirs, nor of a file that they source, may
# read it.
proc check {path} {
  if {$path in $::checked} {
    return
  }
  lappend ::checked $path
  if {[catch { open $path } file]} {
    failure "$path: $file"
    return
  }
  set text [read $file]
  close $file
  if {[string trim $text] eq ""} {
    failure "$path: empty"
    return
  }

  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {\m(env|getenv|printenv)\M} $command]} {
      failure "$path:$first: reads the environment: [string trim [lindex [split $command \n] 0]]"
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced]} {
      if {[string match {*[$\[]*} $sourced]} {
        failure "$path:$first: sources a file named at run time: $sourced"
      } else {
        check $sourced
      }
    }
    set command ""
  }
  if {$command ne ""} {
    failure "$path:$first: ends inside a command"
  }
}

foreach path $argv {
  check $path
}
puts "sdc: [llength $checked] files read, $failures failures"
exit [expr {$failures > 0}]
