# memory test of all 36 macros over the register ring, on good macros and on planted faults
.PHONY: gate-bist

gate-bist:
	tests/gate/mbist_gate.sh $(top_final)/6_final.v $(slice_final)/6_final.v
