# a copy of the routed partition with one fault at a flop in the middle of
# chain 1: its scan input left open (scan), or its clock pin moved to a net
# that nothing drives (clock)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set name {u_write_sequencer.beat\[0\]$_SDFFE_PP0P_}
set flop [$block findInst $name]
if {$flop eq "NULL"} {
  error "no flop $name"
}

switch $::env(BREAK_MODE) {
  scan {
    set pin [$flop findITerm SI]
    if {[$pin getNet] eq "NULL"} {
      error "the scan input of $name is open already"
    }
    $pin disconnect
  }
  clock {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect [odb::dbNet_create $block broken_clock]
  }
  default {
    error "no fault named $::env(BREAK_MODE)"
  }
}

write_db $::env(BREAK_DB)
