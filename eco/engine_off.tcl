# ENGINE_OFF on the release 1.2 top netlist

# A new cell with its pins. Output nets are made here, and an input net must
# already exist, so that a mistyped name stops the patch.
proc add_cell {name master args} {
  make_instance $name $master
  foreach {pin net} $args {
    if {[get_property [get_pins $name/$pin] direction] eq "output"} {
      make_net $net
    } elseif {[get_nets -quiet $net] eq ""} {
      error "engine_off: $name/$pin wants the missing net $net"
    }
    connect_pin $net $name/$pin
  }
}

# An existing pin moved from its net to a new one. The old net is named so
# that the patch stops on a netlist other than release 1.2's.
proc move_pin {pin from to} {
  set now [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$now ne [get_full_name [get_nets $from]]} {
    error "engine_off: $pin is on $now, not on $from"
  }
  disconnect_pin $from $pin
  connect_pin $to $pin
}

proc bit {name index} {
  return "$name\\\[$index\\\]"
}

# rve_csr.sv sel_off: registered decode of 15'h0015 in DECODE
# Its address terms are those of sel_latency (_30758_): addr[14:8] == 0,
# addr[7:4] == 1, and addr[3:0] == 5 from the staging decode.
add_cell {u_csr.sel_off$_DFFE_PP_} SDFHx1_ASAP7_75t_L QN u_csr.sel_off_n
add_cell u_csr.sel_off_inv INVx1_ASAP7_75t_L A u_csr.sel_off_n Y u_csr.sel_off
add_cell u_csr.sel_off_and AND4x1_ASAP7_75t_L A net5951 B _18650_ C _14617_ D net17197 Y u_csr.sel_off_match
add_cell u_csr.sel_off_hold AO21x1_ASAP7_75t_L A1 u_csr.sel_off A2 net6070 B u_csr.sel_off_match Y u_csr.sel_off_next
connect_pin u_csr.sel_off_next {u_csr.sel_off$_DFFE_PP_/D}

# rve_csr.sv mapped: sel_off joins the selects
add_cell u_csr.mapped_and AND2x2_ASAP7_75t_L A _18768_ B u_csr.sel_off_n Y u_csr.mapped_n
move_pin _30876_/A _18768_ u_csr.mapped_n

# rve_csr.sv off_write and engine_off
# off_write is (state == EXEC) & write & sel_off, next to control_write.
# Load and keep carry the core reset (net19505, as for state and rld_req).
add_cell u_csr.off_write_nor NOR2x1_ASAP7_75t_L A u_csr.sel_off_n B _08259_ Y u_csr.off_write
add_cell u_csr.off_load_and AND2x2_ASAP7_75t_L A u_csr.off_write B net19505 Y u_csr.off_load
add_cell u_csr.off_keep_oa OA21x2_ASAP7_75t_L A1 u_csr.sel_off_n A2 _08259_ B net19505 Y u_csr.off_keep

# One register bit: wdata[e] on off_load, its own value on off_keep, else 0
proc engine_off_bit {e wdata} {
  set flop [bit u_csr.engine_off $e]\$_DFFE_PP_
  add_cell $flop SDFHx1_ASAP7_75t_L QN [bit u_csr.engine_off_n $e]
  add_cell [bit u_csr.engine_off_inv $e] INVx2_ASAP7_75t_L A [bit u_csr.engine_off_n $e] Y [bit u_csr.engine_off $e]
  add_cell [bit u_csr.engine_off_mux $e] AO22x2_ASAP7_75t_L A1 u_csr.off_load A2 $wdata \
    B1 u_csr.off_keep B2 [bit u_csr.engine_off $e] Y [bit u_csr.engine_off_next $e]
  connect_pin [bit u_csr.engine_off_next $e] $flop/D
}

engine_off_bit 0 _08397_
engine_off_bit 1 _09554_
engine_off_bit 2 _09556_
engine_off_bit 3 _09558_

# engine_off crosses to the dispatcher, about 220 um, so each bit gets a
# repeater on the way.
foreach e {0 1 2 3} {
  add_cell [bit u_dispatch.engine_off_buf $e] BUFx4_ASAP7_75t_L A [bit u_csr.engine_off_n $e] \
    Y [bit u_dispatch.engine_off_n $e]
}

# rve_dispatch.sv take_off and take_pass: engine_off[s3_ring]
# The mux takes engine_off_n, so it gives the engine's bit inverted
# (ring_on). s3_ring[0] is _08302_ (_04116_ inverted), s3_ring[1] is _08235_
# (_04117_ inverted).
add_cell u_dispatch.ring_on_low_ao AO22x1_ASAP7_75t_L A1 _08302_ A2 {u_dispatch.engine_off_n\[1\]} \
  B1 _04116_ B2 {u_dispatch.engine_off_n\[0\]} Y u_dispatch.ring_on_low
add_cell u_dispatch.ring_on_high_ao AO22x1_ASAP7_75t_L A1 _08302_ A2 {u_dispatch.engine_off_n\[3\]} \
  B1 _04116_ B2 {u_dispatch.engine_off_n\[2\]} Y u_dispatch.ring_on_high
add_cell u_dispatch.ring_on_mux AO22x1_ASAP7_75t_L A1 _08235_ A2 u_dispatch.ring_on_high \
  B1 _04117_ B2 u_dispatch.ring_on_low Y u_dispatch.ring_on

# rve_dispatch.sv take_pass: ~other_packet & ~engine_off[s3_ring]
# _20645_ is ~take_pass, an OR4 of length == 0, the ready terms, past_end
# and other_packet, whose last input now also takes the engine's bit.
add_cell u_dispatch.pass_blocked_nand NAND2x1_ASAP7_75t_L A _04516_ B u_dispatch.ring_on Y u_dispatch.pass_blocked
move_pin _20645_/D _08237_ u_dispatch.pass_blocked

# rve_dispatch.sv take_off
# ~take_off from length == 0 (_08242_), ~(s3_valid & ~waiting & held &
# complete) (_08239_), past_end (_08236_), retire_valid (_08476_) and
# ring_on.
add_cell u_dispatch.take_off_or OR5x1_ASAP7_75t_L A _08242_ B _08239_ C _08236_ D _08476_ \
  E u_dispatch.ring_on Y u_dispatch.take_off_n
add_cell u_dispatch.take_off_inv INVx1_ASAP7_75t_L A u_dispatch.take_off_n Y u_dispatch.take_off

# rve_dispatch.sv consume, retire_now, down_check, last_taken
# take_off joins take_no_match in each of them, so every load of
# ~take_no_match (_08946_) moves to ~(take_no_match | take_off). The five
# loads are retire_now (_21344_), consume (_26313_), the open-count
# decrement (_29570_, _29607_) and last_taken (_30882_).
add_cell u_dispatch.no_match_or_off_and AND2x2_ASAP7_75t_L A _08946_ B u_dispatch.take_off_n \
  Y u_dispatch.no_match_or_off_n
move_pin _21344_/B _08946_ u_dispatch.no_match_or_off_n
move_pin _26313_/B _08946_ u_dispatch.no_match_or_off_n
move_pin _29570_/A1 _08946_ u_dispatch.no_match_or_off_n
move_pin _29607_/A1 _08946_ u_dispatch.no_match_or_off_n
move_pin _30882_/A1 _08946_ u_dispatch.no_match_or_off_n

# rve_dispatch.sv retire_data[31]: take_stale | take_off
add_cell u_dispatch.stale_or_off_or OR2x2_ASAP7_75t_L A _08944_ B u_dispatch.take_off Y u_dispatch.stale_or_off
move_pin _21396_/B _08944_ u_dispatch.stale_or_off

# rve_dispatch.sv retire_data[30]: take_off
# _08998_ already holds the bit outside retire_now and clears it on
# retire_now.
add_cell u_dispatch.retire_code_off_or OR2x2_ASAP7_75t_L A _08998_ B u_dispatch.take_off \
  Y {u_dispatch.retire_data_next\[30\]}
move_pin {u_dispatch.retire_data\[30\]$_DFFE_PP_/D} _08998_ {u_dispatch.retire_data_next\[30\]}

# rve_dispatch.sv g_work: outstanding and engine_busy
# The count steps up on sending[r] and down on verdict_taken[r]
# (u_collect.count_verdict), both taken from their flops' QN. A bit toggles
# when every lower bit is 1 on a step up, or 0 on a step down.
proc work_counter {r sending_n verdict_n reset_n} {
  set work [bit u_dispatch.g_work $r]
  for {set i 0} {$i < 5} {incr i} {
    add_cell [bit $work.outstanding $i]\$_DFF_P_ SDFHx1_ASAP7_75t_L QN [bit $work.outstanding_n $i]
  }
  for {set i 0} {$i < 4} {incr i} {
    add_cell [bit $work.outstanding_inv $i] INVx1_ASAP7_75t_L A [bit $work.outstanding_n $i] \
      Y [bit $work.outstanding $i]
  }

  # Step: sending xor verdict_taken, then its direction
  add_cell $work.change_xor XOR2x2_ASAP7_75t_L A $sending_n B $verdict_n Y $work.change
  add_cell $work.up_and AND2x2_ASAP7_75t_L A $work.change B $verdict_n Y $work.up
  add_cell $work.down_and AND2x2_ASAP7_75t_L A $work.change B $sending_n Y $work.down

  # Toggles of bits 1 to 4
  add_cell [bit $work.toggle_ao 1] AO22x1_ASAP7_75t_L A1 $work.up A2 [bit $work.outstanding 0] \
    B1 $work.down B2 [bit $work.outstanding_n 0] Y [bit $work.toggle 1]
  add_cell $work.up_carry_and AND3x1_ASAP7_75t_L A $work.up B [bit $work.outstanding 0] \
    C [bit $work.outstanding 1] Y $work.up_carry
  add_cell $work.down_borrow_and AND3x1_ASAP7_75t_L A $work.down B [bit $work.outstanding_n 0] \
    C [bit $work.outstanding_n 1] Y $work.down_borrow
  add_cell [bit $work.toggle_or 2] OR2x2_ASAP7_75t_L A $work.up_carry B $work.down_borrow Y [bit $work.toggle 2]
  add_cell [bit $work.toggle_ao 3] AO22x1_ASAP7_75t_L A1 $work.up_carry A2 [bit $work.outstanding 2] \
    B1 $work.down_borrow B2 [bit $work.outstanding_n 2] Y [bit $work.toggle 3]
  add_cell $work.up_carry_high_and AND2x2_ASAP7_75t_L A $work.up_carry B [bit $work.outstanding 2] \
    Y $work.up_carry_high
  add_cell $work.down_borrow_high_and AND2x2_ASAP7_75t_L A $work.down_borrow B [bit $work.outstanding_n 2] \
    Y $work.down_borrow_high
  add_cell [bit $work.toggle_ao 4] AO22x1_ASAP7_75t_L A1 $work.up_carry_high A2 [bit $work.outstanding 3] \
    B1 $work.down_borrow_high B2 [bit $work.outstanding_n 3] Y [bit $work.toggle 4]

  # Next count, cleared by the core reset
  # XNOR with the inverted bit gives the bit xor its toggle.
  for {set i 0} {$i < 5} {incr i} {
    set toggle [expr {$i == 0 ? "$work.change" : [bit $work.toggle $i]}]
    add_cell [bit $work.sum_xnor $i] XNOR2x2_ASAP7_75t_L A [bit $work.outstanding_n $i] B $toggle \
      Y [bit $work.sum $i]
    add_cell [bit $work.next_and $i] AND2x2_ASAP7_75t_L A $reset_n B [bit $work.sum $i] \
      Y [bit $work.outstanding_next $i]
    connect_pin [bit $work.outstanding_next $i] [bit $work.outstanding $i]\$_DFF_P_/D
  }

  add_cell $work.idle_and AND5x1_ASAP7_75t_L A [bit $work.outstanding_n 0] B [bit $work.outstanding_n 1] \
    C [bit $work.outstanding_n 2] D [bit $work.outstanding_n 3] E [bit $work.outstanding_n 4] Y $work.idle
}

# Reset nets are those of each engine's holdoff flops.
work_counter 0 _04468_ _04070_ net7272
work_counter 1 _04464_ _04071_ net7271
work_counter 2 _04459_ _04072_ net8599
work_counter 3 _04473_ _04073_ net17670

# engine_busy: (pass_count[r] != 0) | (outstanding != 0)
# pass_count[2] == 0 has no net of its own: its terms are _08251_ and
# pass_count[8]'s QN (_03888_).
add_cell {u_dispatch.engine_busy_nand\[0\]} NAND2x2_ASAP7_75t_L A {u_dispatch.g_work\[0\].idle} B _08310_ \
  Y {u_dispatch.engine_busy\[0\]}
add_cell {u_dispatch.engine_busy_nand\[1\]} NAND2x2_ASAP7_75t_L A {u_dispatch.g_work\[1\].idle} B _08301_ \
  Y {u_dispatch.engine_busy\[1\]}
add_cell {u_dispatch.engine_busy_nand\[2\]} NAND3x2_ASAP7_75t_L A {u_dispatch.g_work\[2\].idle} B _08251_ \
  C _03888_ Y {u_dispatch.engine_busy\[2\]}
add_cell {u_dispatch.engine_busy_nand\[3\]} NAND2x2_ASAP7_75t_L A {u_dispatch.g_work\[3\].idle} B _08318_ \
  Y {u_dispatch.engine_busy\[3\]}

# engine_busy goes back to the CSR, 90 to 180 um, through a repeater on each bit.
foreach r {0 1 2 3} {
  add_cell [bit u_csr.engine_busy_buf $r] BUFx4_ASAP7_75t_L A [bit u_dispatch.engine_busy $r] \
    Y [bit u_csr.engine_busy $r]
}

# rve_csr.sv read_value[7:0]: sel_off & {engine_busy, engine_off}
# Each bit's old value goes through an AO21 into its bridge_rdata mux,
# whose read_value pin is A1 except on bit 1 (A3).
proc read_value_bit {index value mux pin old} {
  add_cell [bit u_csr.read_value_ao $index] AO21x1_ASAP7_75t_L A1 u_csr.sel_off A2 $value B $old \
    Y [bit u_csr.read_value $index]
  move_pin $mux/$pin $old [bit u_csr.read_value $index]
}

read_value_bit 0 {u_csr.engine_off\[0\]} _26457_ A1 _14069_
read_value_bit 1 {u_csr.engine_off\[1\]} _26475_ A3 net17523
read_value_bit 2 {u_csr.engine_off\[2\]} _26492_ A1 _14104_
read_value_bit 3 {u_csr.engine_off\[3\]} _26509_ A1 _14121_
read_value_bit 4 {u_csr.engine_busy\[0\]} _26526_ A1 net17590
read_value_bit 5 {u_csr.engine_busy\[1\]} _26543_ A1 _14155_
read_value_bit 6 {u_csr.engine_busy\[2\]} _26560_ A1 net17525
read_value_bit 7 {u_csr.engine_busy\[3\]} _26577_ A1 _14189_
