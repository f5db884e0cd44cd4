# Fan-out of an input port through its buffer tree: the tree's nets, its
# buffers and the first pins beyond it
proc port_fanout {port_name} {
  set block [ord::get_db_block]
  set nets {}
  set buffers {}
  set loads {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $nets $buffers $loads]
}

# out_ready reaches 131 registers through a few gates and a wide buffer,
# and its paths are the block's tightest at SS. Repair keeps 20 ps more
# setup slack on them: their input delay is raised by that much from before
# setup repair, which then sizes their drivers, until after hold repair,
# which puts its delays only where those 20 ps remain, at the registers that
# need them. A hold buffer on the port's own buffer tree would delay every
# one of those paths, so the tree's nets are kept from repair, and a hold
# buffer already there is taken out.
proc guard_out_ready {} {
  lassign [port_fanout out_ready] nets buffers loads
  set held {}
  foreach buffer $buffers {
    if {[regexp {^hold[0-9]+$} [$buffer getName]]} {
      lappend held [$buffer getName]
    }
  }
  if {[llength $held] > 0} {
    remove_buffers {*}$held
    puts "out_ready: hold buffers [join $held {, }] taken out of its tree"
    lassign [port_fanout out_ready] nets buffers loads
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set_input_delay {*}$::core -max [expr {$::code_word_budget + 20}] [get_ports out_ready]
  puts "out_ready: [llength $buffers] buffers and [llength $nets] nets in its tree, [llength $loads] loads beyond"
}

proc release_out_ready {} {
  set_input_delay {*}$::core -max $::code_word_budget [get_ports out_ready]
}

# Hold buffers in the database. The resizer's own message (RSZ-0032) is no
# count of them where a call stops at its iteration bound (RSZ-0064): one
# such call added 1,765 to the database and reported 2.
proc hold_buffer_count {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [regexp {^hold[0-9]+$} [$inst getName]]
  }
  puts "$stage: $count hold buffers in the database"
}

# Hold repair of the shift paths
# scan_en is freed so that the chain paths between flops get their hold
# repair, as shift times them. The paths from scan_en to the scan enables
# stay out of it: func holds scan_en at 0 and shift at 1, so neither mode
# times them, and the hand-off notes give the window in which it may change.
# The false path stays for the rest of the session, where scan_en is held at
# 0 again and has no paths to time.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}
