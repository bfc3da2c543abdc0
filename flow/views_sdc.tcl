if {[llength $argv] != 2} {
  puts "sdc: usage: views_sdc.tcl INPUT OUTPUT"
  exit 1
}
lassign $argv input output

# Sign-off reads the constraints with the tree built and none of the layout
# flow's switches in the environment. A condition is evaluated here in that
# state, so a switch that it reads without a guard stops the script.
interp create -safe reading
reading eval {
  array set ::env {}
  set ::clock_tree_built 1
}

interp create -safe parser
parser eval {
  rename if {}
  proc if {args} { return $args }
}

proc fail {message} {
  puts "sdc: $message"
  exit 1
}

proc dedent {body} {
  set lines [split [string trim $body \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] ne ""} {
      regexp {^ *} $line spaces
      set indent [expr {min($indent, [string length $spaces])}]
    }
  }
  return [lmap line $lines { string range $line $indent end }]
}

proc taken_body {command} {
  if {[catch { parser eval $command } words]} {
    fail "cannot parse switch: $words\n$command"
  }
  while {[llength $words]} {
    set words [lassign $words condition]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    if {[catch { reading eval [list expr $condition] } taken]} {
      fail "cannot evaluate switch: $taken\n$command"
    }
    if {$taken} {
      return $body
    }
    switch -- [lindex $words 0] {
      elseif { set words [lrange $words 1 end] }
      else { return [lindex $words end] }
      "" { return "" }
      default { fail "cannot parse switch: [lindex $words 0]\n$command" }
    }
  }
  return ""
}

# Comment lines that stand right above a switch describe it, so they go
# with it when no branch is taken, and so does the blank line after it.
proc resolve {lines} {
  set result {}
  set comments {}
  set command ""
  set dropped 0
  foreach line $lines {
    if {$command eq ""} {
      if {[regexp {^\s*#} $line]} {
        lappend comments $line
        continue
      }
      if {[string trim $line] eq ""} {
        if {!($dropped && ![llength $comments])} {
          lappend result {*}$comments $line
        }
        set comments {}
        set dropped 0
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*if\s} $command] && [regexp {\menv\M} $command]} {
      set body [taken_body $command]
      if {[string trim $body] ne ""} {
        lappend result {*}$comments {*}[resolve [dedent $body]]
      } else {
        set dropped 1
        set comments {}
        set command ""
        continue
      }
    } else {
      lappend result {*}$comments {*}[split [string trimright $command \n] \n]
    }
    set comments {}
    set command ""
    set dropped 0
  }
  if {$command ne ""} {
    fail "$::input: ends inside a command"
  }
  return [concat $result $comments]
}

if {[catch { open $input } file]} {
  fail $file
}
set text [read $file]
close $file
if {[string trim $text] eq ""} {
  fail "$input: empty"
}

set lines [resolve [split [string trimright $text \n] \n]]
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "sdc: $output from $input, as sign-off reads it"
