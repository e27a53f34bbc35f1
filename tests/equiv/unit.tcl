# One unit of release 1.2 (gold) against its new RTL (gate), with clock gates as flop enables
yosys -import

set script_dir [file normalize [file dirname [info script]]]
source [file join $script_dir ../../flow/settings/common.tcl]

set top $::env(EQUIV_TOP)
set out $::env(EQUIV_OUT)
set params $::env(EQUIV_PARAMS)
set boxes $::env(EQUIV_BOXES)

# Both sides, each flattened below the unit
foreach side {gold gate} {
  read_liberty -lib -overwrite $cell_lib(slow)
  foreach master $sram_masters {
    read_liberty -lib -overwrite $sram_dir/lib/${master}_$sram_suffix(slow).lib
  }

  set slang_args [list --top $top]
  foreach param $params {
    lappend slang_args -G $param
  }
  foreach module $boxes {
    if {$module ne $top} {
      lappend slang_args --blackboxed-module $module
    }
  }
  read_slang {*}$slang_args {*}$::env(EQUIV_[string toupper $side]_FILES)

  hierarchy -check -top $top
  chformal -remove
  yosys proc
  flatten
  memory
  opt_clean

  # Macros and boxed modules: their outputs become inputs shared by both sides, and their
  # inputs outputs that must match
  expose -evert t:RM_* {*}[lmap module $boxes {string cat t:$module}]
  opt_clean
  yosys rename $top $side
  design -stash $side
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Gated flops as flops with an enable, on both sides at once
tee -q -o $out/gates.txt select -count t:sg13g2_slgcp_1
if {![regexp {(\d+) objects} [exec cat $out/gates.txt] -> gates]} {
  error "equiv: no count of clock gates"
}
tee -q -o $out/flops.txt select -count t:\$*ff* t:\$*dff*
if {![regexp {(\d+) objects} [exec cat $out/flops.txt] -> flops]} {
  error "equiv: no count of flops"
}

# A unit without flops, the gate's own wrapper say, has its gate pins compared instead
if {$gates > 0 && $flops == 0} {
  read_liberty -lib $cell_lib(slow)
  foreach side {gold gate} {
    yosys cd $side
    expose -evert t:sg13g2_slgcp_1
    yosys cd
  }
} elseif {$gates > 0} {
  write_json $out/gated.json
  exec python3 $script_dir/../formal/ungate.py --strict $out/gated.json $out/ungated.json >@ stdout
  design -reset
  read_json $out/ungated.json
}
tee -q -o $out/cells.txt select -list t:sg13g2_* t:RM_* {*}[lmap module $boxes {string cat t:$module}]
if {[string trim [exec cat $out/cells.txt]] ne ""} {
  error "equiv: cells left after ungating: [exec cat $out/cells.txt]"
}

# Test inputs held at functional values
foreach side {gold gate} {
  yosys cd $side
  foreach port {scan_en test_mode} {
    tee -q -o $out/port.txt select -list x:$port
    if {[string trim [exec cat $out/port.txt]] ne ""} {
      yosys connect -set $port 1'b0
      yosys delete -port w:$port
    }
  }
  yosys cd
}

# Ports on one side only. A new box pin for scan_en or test_mode carries the tied 0, so it is
# dropped; any other such port stops the proof.
proc ports {side} {
  global out
  tee -q -o $out/ports.txt select -list $side/x:*
  set names {}
  foreach line [split [exec cat $out/ports.txt] \n] {
    if {[regexp "^$side/(.+)\$" [string trim $line] -> name]} {
      lappend names $name
    }
  }
  return $names
}
set gold_ports [ports gold]
set gate_ports [ports gate]
set unmatched {}
set dropped {}
foreach {side here there} [list gold $gold_ports $gate_ports gate $gate_ports $gold_ports] {
  foreach port $here {
    if {$port in $there} {
      continue
    }
    if {[regexp {\.(scan_en|test_mode)$} $port]} {
      yosys cd $side
      yosys delete -port w:$port
      yosys cd
      lappend dropped "$side $port"
    } else {
      lappend unmatched "$side $port"
    }
  }
}
set handle [open $out/ports.txt w]
foreach port $dropped {
  puts $handle "dropped $port"
}
foreach port $unmatched {
  puts $handle "unmatched $port"
}
close $handle
if {$unmatched ne ""} {
  error "equiv: ports on one side only: $unmatched"
}
write_json $out/prepared.json

# SRAM macro ports as read-data registers
exec python3 $script_dir/macros.py model $out/prepared.json $out/modelled.json $out/macros.txt >@ stdout
set macros [string trim [exec cat $out/macros.txt]]

# Proof. With macros modelled, registers around them that stay unproven are unmatched and the
# proof runs again, four cycles deep, at most five more times, because a read that the new RTL
# drops changes DOUT, and the flops that copy it, in cycles whose data is never used.
close [open $out/unmatched.txt w]
for {set round 0} {1} {incr round} {
  set depth [expr {$round == 0 ? 2 : 4}]
  design -reset
  exec python3 $script_dir/names.py match $out/modelled.json $out/matched.json $out/registers.json $out/unmatched.txt
  read_json $out/matched.json
  async2sync
  dffunmap
  equiv_make gold gate equiv
  if {$macros ne ""} {
    write_json $out/equiv.json
    exec python3 $script_dir/macros.py cross $out/equiv.json $out/crossed.json $out/macros.txt
    design -reset
    read_json $out/crossed.json
  }
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq $depth
  tee -o $out/status.txt equiv_status
  if {$round == 5 || [catch {exec python3 $script_dir/names.py retreat $out/status.txt $out/modelled.json \
      $out/unmatched.txt $out/macros.txt}]} {
    break
  }
}
