# RTL FAULTS
# The patches of release 1.6, each planted in this level's copy of the sources, after the change
# and the lane count's patch. Each must fail a run of the bench on the RTL.
[[fault]]
name = "writer_stall"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/writer_stall.patch"
fails = "bench"

[[fault]]
name = "tracker_survival"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/tracker_survival.patch"
fails = "bench"

[[fault]]
name = "booking_late"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/booking_late.patch"
fails = "bench"

[[fault]]
name = "root_gates_reset"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/root_gates_reset.patch"
fails = "bench"

[[fault]]
name = "handshake_half"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/handshake_half.patch"
fails = "bench"

[[fault]]
name = "flags_first_write"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/flags_first_write.patch"
fails = "bench"

[[fault]]
name = "ready_before_enable"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/ready_before_enable.patch"
fails = "bench"

[[fault]]
name = "no_cull_ignored"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/no_cull_ignored.patch"
fails = "bench"

[[fault]]
name = "stale_marks"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/stale_marks.patch"
fails = "bench"

[[fault]]
name = "no_tolerance"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/no_tolerance.patch"
fails = "bench"

[[fault]]
name = "bank_gate_scrub"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/bank_gate_scrub.patch"
fails = "bench"

[[fault]]
name = "bank_gate_pass"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/bank_gate_pass.patch"
fails = "bench"

# CROSSINGS
# The patched RTL is synthesized and linked, and written unplaced in place of the routed DEF.
[[fault]]
name = "sync_stage"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/sync_stage.patch && make LEVEL=hiz_cull_l2 eco-synth && LINK_PLATFORM_DIR=build/hiz_cull_l2/kit/asap7 LINK_NETLIST=build/hiz_cull_l2/synth/hiz_cull.v LINK_DEF=build/hiz_cull_l2/pnr/final.def openroad -no_init -threads 1 -exit tests/cases/faults/link_netlist.tcl"
fails = "crossings:synchroniser/u_ahb.req"

# OWN CHECKS
# Each build damages one input of an own check in the copy, and the check runs as make calls it
# for this level, without the layout targets ahead of it. The layout's inputs exist once the
# flow has routed the level.
[[fault]]
name = "scan_input_moved"
build = "python3 tests/cases/faults/move_scan_input.py build/hiz_cull_l2/pnr/final.v"
command = "make LEVEL=hiz_cull_l2 -o build/hiz_cull_l2/pnr/final.odb scan-shift"
says = "FAIL scan shift: 16 chains"
needs = ["build/hiz_cull_l2/pnr/final.v"]

[[fault]]
name = "four_state_ready_reset"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/four_state_ready_reset.patch && make LEVEL=hiz_cull_l2 eco-synth"
command = "make LEVEL=hiz_cull_l2 four-state"
says = "FAIL four-state reset: 2 faults"

[[fault]]
name = "wire_on_m8"
build = "python3 tests/cases/faults/wire_on_m8.py build/hiz_cull_l2/pnr/final.def"
command = "$PYTHON_EXE scripts/check_layers.py --def build/hiz_cull_l2/pnr/final.def --gds build/hiz_cull_l2/pnr/final.gds --platform build/hiz_cull_l2/kit/asap7 --kit-lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt --power signoff/hiz_cull_l2.power.toml"
says = "FAIL no routed shape or via above M7"
needs = ["build/hiz_cull_l2/pnr/final.def", "build/hiz_cull_l2/pnr/final.gds"]

[[fault]]
name = "register_late"
build = "python3 tests/cases/faults/late_register.py build/hiz_cull_l2/pnr/reports/skew_slow.tsv"
command = "python3 scripts/check_skew.py --reports slow=build/hiz_cull_l2/pnr/reports/skew_slow.tsv fast=build/hiz_cull_l2/pnr/reports/skew_fast.tsv"
says = "FAIL skew clk slow"
needs = ["build/hiz_cull_l2/pnr/reports/skew_slow.tsv", "build/hiz_cull_l2/pnr/reports/skew_fast.tsv"]

[[fault]]
name = "pass_own_unqualified"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/pass_own_unqualified.patch"
command = "make LEVEL=hiz_cull_l2 pass-stale"
says = "FAIL stale pass owner"

# The walker takes a record only once it is free, so every record costs it one idle cycle. A
# lone primitive is taken as before and keeps its 10 cycles, the only latency that the bench
# measures with two lanes, but four-tile primitives offered every second cycle outrun the
# walker and wait in the queue. The bench fails too, on its tile-test count in the workload run
# and a stall count in the interlock run, not on latency.
[[fault]]
name = "walker_bubble"
build = "make LEVEL=hiz_cull_l2 eco-src && patch -d build/hiz_cull_l2/src -p1 -s < tests/cases/faults/walker_bubble.patch"
command = "make LEVEL=hiz_cull_l2 latency-stream"
says = "FAIL latency stream: largest"

# HAND-OFF VIEWS
# Release only, on the views that make LEVEL=hiz_cull_l2 handoff builds in build/hiz_cull_l2/handoff
# before the level's release run. The level has the same 993 ports as release 1.6.
[[fault]]
name = "timing_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/hiz_cull_l2/handoff/views/hiz_cull_SS.lib --pin alloc_valid --ps 30"
command = "make LEVEL=hiz_cull_l2 handoff-check-timing-SS"
says = "FAIL timing view SS: clock_to_output_max at alloc_valid"
needs = ["build/hiz_cull_l2/handoff/views/hiz_cull_SS.lib"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 tests/cases/faults/drop_abstract_pin.py build/hiz_cull_l2/handoff/views/hiz_cull.lef alloc_valid"
command = "make LEVEL=hiz_cull_l2 handoff-check-abstract"
says = "FAIL abstract: 992 pins against 993 in the DEF"
needs = ["build/hiz_cull_l2/handoff/src/final.def"]
release = true

[[fault]]
name = "shift_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/hiz_cull_l2/handoff/views/hiz_cull_shift_FF.lib --pin 'scan_out[15]' --ps 30"
command = "make LEVEL=hiz_cull_l2 handoff-check-timing-shift-FF"
says = "FAIL timing view shift FF: clock_to_output_max at scan_out[15]"
needs = ["build/hiz_cull_l2/handoff/views/hiz_cull_shift_FF.lib"]
release = true

# NOT CARRIED OVER
# The two gate-level patches of the metal-only change (hold polarity, the fifth bit's load
# enable) and the group gate turned off again judge the change made on release 1.5's spares.
# This level's layout is built by the flow from RTL that already holds COUNT_HOLD, uses no
# spare and turns no group on, so it has no gate-level patch to damage and no used flop whose
# gate could be turned off. The spare check still holds every gate of this level off.
