# ============================================================================
# scan_swap.tcl : plain flops to scan flops, enable on scan_en
# ============================================================================

# The kit's scan flop has more pins than the plain one, so swapMaster refuses
# it. Each flop is rebuilt as a new instance on the same nets and renamed.

set block    [ord::get_db_block]
set database [ord::get_db]

# Net of a test port, made if the RTL leaves the port unread
proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if {$port == "NULL"} {
    error "no $name port"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set enable_net [port_net scan_en]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set flops   {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

foreach flop $flops {
  lassign $flop inst drive vt
  set name   [$inst getName]
  set master [$database findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set scan   [odb::dbInst_create $block $master ${name}__scan]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates open in test
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Those are
# moved to test_mode, so that every gate passes the clock in shift.
set test_net [port_net test_mode]
set opened 0
set ties   {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]} {
    $enable disconnect
    $enable connect $test_net
    lappend ties $net
    incr opened
  }
}
foreach net [lsort -unique $ties] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Asynchronous reset flops
# ----------------------------------------------------------------------------
# No scan flop has an asynchronous reset, so these keep their cell and get a
# scan mux ahead of D. The stitch joins the mux's B2 input to the chain.
set async {}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend async $inst
  }
}
if {[llength $async] > 0} {
  set inverter   [odb::dbInst_create $block [$database findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
  set enable_low [odb::dbNet_create $block scan_en_low]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $enable_low
}
foreach flop $async {
  set name   [$flop getName]
  set mux    [odb::dbInst_create $block [$database findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
  set d      [$flop findITerm D]
  set data   [$d getNet]
  set muxed  [odb::dbNet_create $block ${name}_scan_d]
  [$mux findITerm A1] connect $enable_low
  [$mux findITerm A2] connect $data
  [$mux findITerm B1] connect $enable_net
  $d disconnect
  $d connect $muxed
  [$mux findITerm Y] connect $muxed
}

# ----------------------------------------------------------------------------
# No plain flop left
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match DFF* $master] && ![string match DFFASR* $master]) || [string match DHL* $master]} {
    puts "Flop without scan: [$inst getName] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

puts "Scan swap: $swapped flops now SDFH, [llength $async] with a scan mux, enable on [$enable_net getName], $opened clock gates on test_mode"
