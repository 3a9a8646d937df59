# Strings of repair buffers on one data net
#
# The clock-tree stage's repairs left strings of up to 39 sg13g2_buf_2 in series (rebuffer* cells, each driving
# only the next), 4.3 ns of delay in the alias table's free-entry logic. Those paths had 1.4 to 2.2 ns of hold
# slack at the fast corner with the strings in place. Removing the 66 rebuffer* cells in strings of five or more
# left the worst and total hold slack at both corners as they were, while setup at the slow corner went from
# -0.631 to -0.303 ns (probe S1, runs/buffer_chains.rst). The procedures here find such strings and remove them.

# A buffer of the kit's data buffers
proc chain_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc chain_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc chain_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The buffer that is the only load of inst's output, or "" if there is none
proc chain_next {inst} {
  set net [chain_output_net $inst]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [chain_is_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Names of the repair buffers (named with the given prefix) that stand in runs of at least min_length in series
# on a data net. A run counts only buffers of that prefix; other buffers end it.
proc chain_repair_buffers {block prefix min_length} {
  set names {}
  foreach inst [$block getInsts] {
    if {![chain_is_buffer $inst] || ![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    set net [chain_input_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    # Start only at the first buffer of a run
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set previous [$driver getInst]
      if {[chain_is_buffer $previous] && [string match "${prefix}*" [$previous getName]] \
            && [chain_next $previous] eq $inst} {
        continue
      }
    }
    set run [list [$inst getName]]
    set current $inst
    while {[set next [chain_next $current]] ne "" && [string match "${prefix}*" [$next getName]]} {
      lappend run [$next getName]
      set current $next
    }
    if {[llength $run] >= $min_length} {
      lappend names {*}$run
    }
  }
  return $names
}

# Remove the runs and report them. remove_buffers with no names would take out every buffer, the clock trees too,
# so it is called only with a list that is not empty.
proc remove_repair_chains {block prefix min_length} {
  set names [chain_repair_buffers $block $prefix $min_length]
  puts "Repair buffers in strings of $min_length or more: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
