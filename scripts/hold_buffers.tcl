# Hold buffer count

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

foreach name {HOLD_BUFFERS_LEFS HOLD_BUFFERS_DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach lef $::env(HOLD_BUFFERS_LEFS) {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $::env(HOLD_BUFFERS_DEF)]} {
  fail "cannot read $::env(HOLD_BUFFERS_DEF)"
}
read_def $::env(HOLD_BUFFERS_DEF)
set block [ord::get_db_block]

# Count the hold buffers
# Timing repair names every buffer that it adds for hold hold*.
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}
set total 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    incr total
  }
}

# Tell the memories' clock nets from their data
# A memory's clock pin is declared a signal pin, so its net is known by its
# driver, a clock gate or a clock buffer.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp {^(clkbuf|memory_clock)} [$driver getName]]} {
      return 1
    }
  }
  return 0
}

# Walk back from each memory input through hold buffers
# A buffer counts once, however many memory pins it feeds.
set memory_buffers [dict create]
set memory_pins 0
set buffered_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [is_clock_net [$iterm getNet]]} {
      continue
    }
    incr memory_pins
    set net [$iterm getNet]
    set chain 0
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![is_hold_buffer $driver]} {
        break
      }
      dict set memory_buffers [$driver getName] 1
      incr chain
      set input ""
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        fail "hold buffer [$driver getName] has no input net"
      }
      set net [$input getNet]
    }
    if {$chain > 0} {
      incr buffered_pins
    }
  }
}
if {$memory_pins == 0} {
  fail "no memory input pin in $::env(HOLD_BUFFERS_DEF)"
}

# Report and hold to the limit
set on_memories [dict size $memory_buffers]
puts "hold_buffers: $total hold buffers, $on_memories of them on memory inputs\
  ($buffered_pins of $memory_pins memory input pins buffered)"
if {[info exists ::env(HOLD_BUFFERS_MEMORY_LIMIT)] && $::env(HOLD_BUFFERS_MEMORY_LIMIT) ne ""} {
  if {$on_memories > $::env(HOLD_BUFFERS_MEMORY_LIMIT)} {
    fail "$on_memories hold buffers on memory inputs, over the limit of $::env(HOLD_BUFFERS_MEMORY_LIMIT)"
  }
  puts "hold_buffers: PASS, within the limit of $::env(HOLD_BUFFERS_MEMORY_LIMIT) on memory inputs"
}
