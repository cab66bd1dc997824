# Ring crossing proof
# proof-ring-crossing proves on the current RTL, with no bound on the length of the run, that the core
# never performs an access twice or one that the ring node did not request, that every access that the
# ring node sees completed and not refused was performed exactly once, that every whole packet for the
# node that follows an earlier packet, whole or cut, by at least the minimum gap is served while the
# core is out of reset and init, that every request is acknowledged and both levels are low again within
# 8 ring_clk cycles, and that every transfer completes on its own acknowledge, which a tag that travels
# beside the acknowledge shows. It also proves that a run of bytes whose first byte came before the
# third ring_clk edge after ring_rst_n rises is lost: each of its bytes that the node takes from that
# edge on leaves ring_out unchanged after exactly 8 ring edges, the node raises no request for it and
# the core performs no access for it. The core performs an access when the registers accept a request
# outside init, and the ring node requests one when it decides to issue it. The harness holds both reset
# synchronizers, the ring node and the registers with two lanes, wired as in the top in functional mode,
# and the gate cells are read as clock enables. Each step of the proof is a moment at which either
# clock, both or neither rise. A ring clock period is at least four core periods, with any phase, which
# covers both grades. Both resets start low, fall at any time and rise after at least four ring clock
# edges. Init holds for at least 32 core cycles after the core reset releases and is free after that,
# and the other inputs of the registers are free. Each crossing wire reaches its first stage within the
# crossing bound of one core period, and the first stage takes it at the edge after it arrives or one
# edge later. The bundles are connected directly. The runs prove, prove_any_input and reset_tail leave
# the ring input free, and prove_any_input lags the wires into the ring node by up to two core cycles
# instead of the late first stage. The service runs keep the ring input to packets of 12 bytes and
# packets cut short, with gaps of at least four cycles, and judge only packets that start at least 16
# ring edges after the block left reset and init. The service of packets is proved for the status byte
# and the data bytes in runs of their own, which take two to six minutes each, side by side.
# proof-ring-crossing-fail runs the harness on older RTL and on planted faults, and passes only when
# each fails on its own property: release 1.2 performing a completed access again after a ring reset
# (row R35, a bounded search in which the ring reset falls only while the ring node holds a completed
# transfer), release 1.3 leaving a read after a cut read unserved (row R44, in a search narrowed to
# reads whole or cut after their address at exactly the minimum gap), missing the handshake bound, and
# leaving a request that the core performed unanswered for 20 ring edges (row R46), release 1.4 with an
# acknowledge two ring cycles late, beyond the crossing bound (row R47), and release 1.4 taking a middle
# byte of a run under way at a ring reset release as a header. Release 1.2's two files are the base
# RTL in rtl/. The current RTL is then run with an accept that ignores the acknowledge, a completion that
# ignores the request's age, a read issued at its address, and the bytes of a run under way at the
# release left unmarked. The accept that ignores the acknowledge lets the core take a request again,
# which fails access_requested or, on a completed transfer, completed_once. Release 1.4's header taken
# from a middle byte fails tail_no_request when the byte looks like a header for this node and
# tail_forwarded when it is changed on its way out. The prover reports whichever it finds first, so
# either passes in both cases. It prints the events of each trace and keeps three of them as VCD files.
RING_CROSSING_DIR := $(abspath build/ring_crossing)
RING_CROSSING_SOURCES := $(RING_CROSSING_DIR)/sources
RING_CROSSING_NODE := eco/ring_release/rtl/tde_ring_node.sv
RING_CROSSING_JOB := $(RING_CROSSING_DIR)/ring_crossing
RING_CROSSING_PROOFS := served_status served_data prove prove_any_input handshake reset_tail
RING_CROSSING_FAULTS := release_1_2 served_release_1_3 handshake_release_1_3 hang_release_1_3 accept_ignores_ack \
  complete_unaged read_at_address tail_unmarked stale_ack_beyond_bound reset_tail_release_1_4

.PHONY: proof-ring-crossing proof-ring-crossing-fail ring-crossing-sources

ring-crossing-sources:
	mkdir -p $(RING_CROSSING_SOURCES)
	grep -q 'output logic        xreq_toggle' rtl/tde_ring_node.sv
	grep -q 'input  logic        xreq_toggle' rtl/tde_registers.sv
	sed 's/request_sync && !xack;/request_sync;/' eco/rtl/tde_registers.sv \
	  > $(RING_CROSSING_SOURCES)/tde_registers_accept_ignores_ack.sv
	! cmp -s eco/rtl/tde_registers.sv $(RING_CROSSING_SOURCES)/tde_registers_accept_ignores_ack.sv
	sed 's/assign ack_seen = request_active && ack_view && request_held;/assign ack_seen = request_active \&\& ack_view;/' \
	  $(RING_CROSSING_NODE) > $(RING_CROSSING_SOURCES)/tde_ring_node_complete_unaged.sv
	! cmp -s $(RING_CROSSING_NODE) $(RING_CROSSING_SOURCES)/tde_ring_node_complete_unaged.sv
	sed 's/ && !in_write && ring_in_valid;/ \&\& !in_write;/' \
	  $(RING_CROSSING_NODE) > $(RING_CROSSING_SOURCES)/tde_ring_node_read_at_address.sv
	! cmp -s $(RING_CROSSING_NODE) $(RING_CROSSING_SOURCES)/tde_ring_node_read_at_address.sv
	sed 's/<= cut_event || (in_valid && !in_framed);/<= cut_event;/' \
	  $(RING_CROSSING_NODE) > $(RING_CROSSING_SOURCES)/tde_ring_node_tail_unmarked.sv
	! cmp -s $(RING_CROSSING_NODE) $(RING_CROSSING_SOURCES)/tde_ring_node_tail_unmarked.sv

proof-ring-crossing:
	cd formal/ring_crossing && sby -f -j 4 --prefix $(RING_CROSSING_JOB) ring_crossing.sby $(RING_CROSSING_PROOFS)
	for task in $(RING_CROSSING_PROOFS); do grep -q '^PASS' $(RING_CROSSING_JOB)_$$task/status || exit 1; done
	grep 'Property proved\|DONE (PASS' $(foreach task,$(RING_CROSSING_PROOFS),$(RING_CROSSING_JOB)_$(task)/logfile.txt)

proof-ring-crossing-fail: ring-crossing-sources
	cd formal/ring_crossing && sby -f -j 4 --prefix $(RING_CROSSING_JOB) ring_crossing.sby $(RING_CROSSING_FAULTS)
	for task in $(RING_CROSSING_FAULTS); do grep -q '^FAIL' $(RING_CROSSING_JOB)_$$task/status || exit 1; done
	grep 'failed assertion.*access_requested' $(RING_CROSSING_JOB)_release_1_2/logfile.txt
	python3 formal/ring_crossing/trace_events.py --repeat-after-ring-reset $(RING_CROSSING_JOB)_release_1_2
	cp $(RING_CROSSING_JOB)_release_1_2/engine_0/trace.vcd $(RING_CROSSING_DIR)/release_1_2_repeated_access.vcd
	grep 'failed assertion.*served_' $(RING_CROSSING_JOB)_served_release_1_3/logfile.txt
	python3 formal/ring_crossing/trace_events.py --refused-after-cut $(RING_CROSSING_JOB)_served_release_1_3
	cp $(RING_CROSSING_JOB)_served_release_1_3/engine_0/trace.vcd $(RING_CROSSING_DIR)/release_1_3_read_after_cut_read.vcd
	grep 'failed assertion.*handshake_bounded\|failed assertion.*settled_before_next' \
	  $(RING_CROSSING_JOB)_handshake_release_1_3/logfile.txt
	python3 formal/ring_crossing/trace_events.py $(RING_CROSSING_JOB)_handshake_release_1_3
	grep 'failed assertion.*handshake_bounded' $(RING_CROSSING_JOB)_hang_release_1_3/logfile.txt
	python3 formal/ring_crossing/trace_events.py --unanswered $(RING_CROSSING_JOB)_hang_release_1_3
	grep 'failed assertion.*access_requested\|failed assertion.*completed_once' \
	  $(RING_CROSSING_JOB)_accept_ignores_ack/logfile.txt
	python3 formal/ring_crossing/trace_events.py $(RING_CROSSING_JOB)_accept_ignores_ack
	grep 'failed assertion.*completed_own' $(RING_CROSSING_JOB)_complete_unaged/logfile.txt
	python3 formal/ring_crossing/trace_events.py $(RING_CROSSING_JOB)_complete_unaged
	grep 'failed assertion.*served_' $(RING_CROSSING_JOB)_read_at_address/logfile.txt
	python3 formal/ring_crossing/trace_events.py $(RING_CROSSING_JOB)_read_at_address
	grep 'failed assertion.*tail_forwarded' $(RING_CROSSING_JOB)_tail_unmarked/logfile.txt
	python3 formal/ring_crossing/trace_events.py --under-way-at-release $(RING_CROSSING_JOB)_tail_unmarked
	grep 'failed assertion.*completed_own' $(RING_CROSSING_JOB)_stale_ack_beyond_bound/logfile.txt
	python3 formal/ring_crossing/trace_events.py $(RING_CROSSING_JOB)_stale_ack_beyond_bound
	grep 'failed assertion.*tail_no_request\|failed assertion.*tail_forwarded' \
	  $(RING_CROSSING_JOB)_reset_tail_release_1_4/logfile.txt
	python3 formal/ring_crossing/trace_events.py --under-way-at-release $(RING_CROSSING_JOB)_reset_tail_release_1_4
	cp $(RING_CROSSING_JOB)_reset_tail_release_1_4/engine_0/trace.vcd $(RING_CROSSING_DIR)/release_1_4_run_at_ring_release.vcd
