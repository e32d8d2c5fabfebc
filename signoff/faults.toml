# RTL FAULTS
# One patch for each design review finding that the bench is meant to cover. Each must fail
# a run of the bench on the RTL. The bench reads the patched copy of the sources, so each fault
# is planted in that copy, after the change.
[[fault]]
name = "writer_stall"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/writer_stall.patch"
fails = "bench"

[[fault]]
name = "tracker_survival"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/tracker_survival.patch"
fails = "bench"

[[fault]]
name = "booking_late"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/booking_late.patch"
fails = "bench"

[[fault]]
name = "root_gates_reset"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/root_gates_reset.patch"
fails = "bench"

[[fault]]
name = "handshake_half"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/handshake_half.patch"
fails = "bench"

[[fault]]
name = "flags_first_write"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/flags_first_write.patch"
fails = "bench"

[[fault]]
name = "ready_before_enable"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/ready_before_enable.patch"
fails = "bench"

[[fault]]
name = "no_cull_ignored"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/no_cull_ignored.patch"
fails = "bench"

[[fault]]
name = "stale_marks"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/stale_marks.patch"
fails = "bench"

[[fault]]
name = "no_tolerance"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/no_tolerance.patch"
fails = "bench"

[[fault]]
name = "bank_gate_scrub"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/bank_gate_scrub.patch"
fails = "bench"

[[fault]]
name = "bank_gate_pass"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/bank_gate_pass.patch"
fails = "bench"

# CROSSINGS
# The crossings check reads connectivity alone, so the patched RTL is synthesized and linked,
# and written unplaced in place of the routed DEF. The item is named because an unstitched
# netlist also shows the reset pins in shift mode, which the routed design does not.
[[fault]]
name = "sync_stage"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/sync_stage.patch && make eco-synth && openroad -no_init -threads 1 -exit tests/cases/faults/link_netlist.tcl"
fails = "crossings:synchroniser/u_ahb.req"

# OWN CHECKS
# Each build damages one input of an own check in the copy, and the check runs as make or
# flow/flow.mk calls it, without the layout targets ahead of it.
[[fault]]
name = "scan_input_moved"
build = "python3 tests/cases/faults/move_scan_input.py build/pnr/final.v"
command = "make -o build/pnr/final.odb scan-shift"
says = "FAIL scan shift: 16 chains"
needs = ["build/pnr/final.v"]

[[fault]]
name = "four_state_ready_reset"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/four_state_ready_reset.patch && make eco-synth"
command = "make four-state"
says = "FAIL four-state reset: 2 faults"

[[fault]]
name = "wire_on_m8"
build = "python3 tests/cases/faults/wire_on_m8.py build/pnr/final.def"
command = "$PYTHON_EXE scripts/check_layers.py --def build/pnr/final.def --gds build/pnr/final.gds --platform build/kit/asap7 --kit-lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt --power signoff/power.toml"
says = "FAIL no routed shape or via above M7"
needs = ["build/pnr/final.def", "build/pnr/final.gds"]

[[fault]]
name = "register_late"
build = "python3 tests/cases/faults/late_register.py build/pnr/reports/skew_slow.tsv"
command = "python3 scripts/check_skew.py --reports slow=build/pnr/reports/skew_slow.tsv fast=build/pnr/reports/skew_fast.tsv"
says = "FAIL skew clk slow"
needs = ["build/pnr/reports/skew_slow.tsv", "build/pnr/reports/skew_fast.tsv"]

# HAND-OFF VIEWS
# Release only. They judge the views in build/handoff, so make handoff must have run before the
# release sign-off. Each build damages one view in the copy, and the command runs that view's
# check on the files as they stand, so that no rule rebuilds the view from the layout first.
[[fault]]
name = "timing_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/handoff/views/hiz_cull_SS.lib --pin alloc_valid --ps 30"
command = "make handoff-check-timing-SS"
says = "FAIL timing view SS: clock_to_output_max at alloc_valid"
needs = ["build/handoff/views/hiz_cull_SS.lib"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 tests/cases/faults/drop_abstract_pin.py build/handoff/views/hiz_cull.lef alloc_valid"
command = "make handoff-check-abstract"
says = "FAIL abstract: 992 pins against 993 in the DEF"
needs = ["build/handoff/src/final.def"]
release = true

[[fault]]
name = "shift_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/handoff/views/hiz_cull_shift_FF.lib --pin 'scan_out[15]' --ps 30"
command = "make handoff-check-timing-shift-FF"
says = "FAIL timing view shift FF: clock_to_output_max at scan_out[15]"
needs = ["build/handoff/views/hiz_cull_shift_FF.lib"]
release = true

[[fault]]
name = "pass_own_unqualified"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/pass_own_unqualified.patch"
command = "make pass-stale"
says = "FAIL stale pass owner"

# NOT CARRIED OVER
# The two gate-level patches of the metal-only change (hold polarity, the fifth bit's load
# enable) and the group gate turned off again judge the change made on release 1.5's spares.
# This layout is built by the flow from RTL that already holds COUNT_HOLD, uses no spare and
# turns no group on, so it has no gate-level patch to damage and no used flop whose gate could
# be turned off. The spare check still holds every gate off.
