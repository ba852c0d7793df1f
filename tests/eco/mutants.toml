# Revision 02 mutants of the spine, each with the bench runs that must catch it

[[mutant]]
name = "timer_off_stuck_0"
file = "rtl/top/rdm_dispatch.sv"
find = "assign timer_off   = stall_limit == '0;"
replace = "assign timer_off   = 1'b0;"
runs = ["+test=errors +seed=1", "+test=force +seed=1", "+test=reset_core +seed=1"]

[[mutant]]
name = "timer_off_stuck_1"
file = "rtl/top/rdm_dispatch.sv"
find = "assign timer_off   = stall_limit == '0;"
replace = "assign timer_off   = 1'b1;"
runs = ["+test=errors +seed=1", "+test=force +seed=1", "+test=reset_core +seed=1"]

[[mutant]]
name = "limit_1_taken_as_0"
file = "rtl/top/rdm_dispatch.sv"
find = "assign timer_off   = stall_limit == '0;"
replace = "assign timer_off   = stall_limit <= 16'd1;"
runs = ["+test=errors +seed=1"]

[[mutant]]
name = "counter_runs_at_0"
file = "rtl/top/rdm_dispatch.sv"
find = "end else if (hold_timed) begin"
replace = "end else if (hold) begin"
runs = ["+test=errors +seed=1", "+test=force +seed=1"]

[[mutant]]
name = "counter_cleared_at_0"
file = "rtl/top/rdm_dispatch.sv"
find = "end else if (hold_timed) begin"
replace = "end else if (timer_off) begin\n      check_timer  <= '0;\n    end else if (hold_timed) begin"
runs = ["+test=errors +seed=1"]

# The drop's own timer-off gate is not listed alone. A drop needs the check stage to move, which
# the extended hold stops whenever the gate would act, so that mutant changes no output.
[[mutant]]
name = "hold_and_drop_revision_01"
file = "rtl/top/rdm_dispatch.sv"
find = """assign hold        = hold_timed || (!now_placed && index_zero && timer_off);
  assign expire      = !now_placed && index_zero && check_timer >= stall_limit && !timer_off;"""
replace = """assign hold        = hold_timed;
  assign expire      = !now_placed && index_zero && check_timer >= stall_limit;"""
runs = ["+test=errors +seed=1", "+test=force +seed=1", "+test=reset_core +seed=1"]

[[mutant]]
name = "hold_not_extended"
file = "rtl/top/rdm_dispatch.sv"
find = "assign hold        = hold_timed || (!now_placed && index_zero && timer_off);"
replace = "assign hold        = hold_timed;"
runs = ["+test=errors +seed=1", "+test=force +seed=1", "+test=reset_core +seed=1"]

[[mutant]]
name = "hold_extended_when_placed"
file = "rtl/top/rdm_dispatch.sv"
find = "assign hold        = hold_timed || (!now_placed && index_zero && timer_off);"
replace = "assign hold        = hold_timed || (index_zero && timer_off);"
runs = ["+test=errors +seed=1", "+test=force +seed=1"]

[[mutant]]
name = "id_bit_0_revision_01"
file = "rtl/top/rdm_regs.sv"
find = "localparam logic [31:0] ID_VALUE = 32'h5244_4D02;"
replace = "localparam logic [31:0] ID_VALUE = 32'h5244_4D03;"
runs = ["+test=ahb +seed=1"]

[[mutant]]
name = "id_bit_1_revision_01"
file = "rtl/top/rdm_regs.sv"
find = "localparam logic [31:0] ID_VALUE = 32'h5244_4D02;"
replace = "localparam logic [31:0] ID_VALUE = 32'h5244_4D00;"
runs = ["+test=ahb +seed=1"]

# A beat 0 held with the timer off is checked again once its handle is placed, slot included
[[mutant]]
name = "held_beat_0_skips_slot_check"
file = "rtl/top/rdm_dispatch.sv"
find = """assign slot_error  = now_placed && !now_forced && check_slot != copy_slot;
  assign index_error = now_placed && !now_forced && check_slot == copy_slot
                       && (check_index != now_next || now_all_taken);
  assign accepted    = now_placed && !now_forced && check_slot == copy_slot"""
replace = """assign slot_error  = now_placed && !now_forced && check_slot != copy_slot
                       && !(index_zero && timer_off);
  assign index_error = now_placed && !now_forced && (check_slot == copy_slot || (index_zero && timer_off))
                       && (check_index != now_next || now_all_taken);
  assign accepted    = now_placed && !now_forced && (check_slot == copy_slot || (index_zero && timer_off))"""
runs = ["+test=errors +seed=1"]
