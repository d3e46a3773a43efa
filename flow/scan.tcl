# Scan flops: every DFFHQN becomes the SDFH of the same drive, with SE on scan_en. The chains
# are stitched by location after global placement. scan_replace fails on ASAP7, so this is odb.

source flow/setup.tcl
load_stage

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Flops kept off the chains
# Flops on the reference clock stay off, so that shifting never reprograms the PLL. The
# synchronizer wrappers' stages stay off, so that no chain starts or ends in a synchronizer.
set excluded {}
if {[llength [all_clocks]] > 0 && [get_clocks -quiet clk_ref] ne ""} {
  foreach pin [all_registers -clock clk_ref -clock_pins] {
    # The timer escapes the brackets of a name and the database doesn't, so both are compared bare.
    lappend excluded [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  }
}
report_value reference_clock_flops [llength $excluded]
set sync_patterns {*.meta_q* *.sync_q*}

# The core reset's release stages clear asynchronously, so they map to DFFASRHQN, which has no
# scan twin. They stay off the chains in any case: a chain through them would release resets in
# shift.
set reset_patterns {u_reset_* g_reset_* reset_n_q*}
set sync_patterns [concat $sync_patterns $reset_patterns]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip [expr {[string map {\\ {}} $name] in $excluded}]
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set reset_stages 0
foreach inst [$block getInsts] {
  foreach pattern $reset_patterns {
    if {[string match $pattern [$inst getName]]} {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        error "reset stage [$inst getName] is a scan flop"
      }
      incr reset_stages
    }
  }
}
report_value reset_stages $reset_stages

global_connect

report_value scan_flops $swapped
report_value non_scan_flops $kept
report_cells
write_stage
