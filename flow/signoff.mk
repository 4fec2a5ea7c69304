.PHONY: gds signoff handoff

# seal ring and stream
# The seal ring is drawn by the kit's own generator over the whole die and
# merged into the top cell when the layout is streamed. The stream is
# written beside the DEF, because the KLayout technology file finds its LEF
# files relative to that folder.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING = $(WORK_HOME)/objects/ihp-sg13g2/kokum_cp/base/sealring.gds

$(SEAL_RING): $(STAMPS)/final.done
	@mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(RESULTS)/6_final.def) \
	  -rd output=$@

# The kit's SRAM layouts hold four empty cells, which the streamer counts as
# errors unless they are named. Front-end fill and metal fill on every layer
# go into the streamed top cell (fill.py). The flow's own fill covers the
# core's metal only and leaves the windows over the wired core too sparse.
$(RESULTS)/6_final.gds: $(STAMPS)/final.done $(SEAL_RING) flow/fill.py
	$(ORFS) do-gds SEAL_GDS=$(SEAL_RING) GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*'
	klayout -b -r flow/fill.py -rd input=$@ -rd output=$(RESULTS)/6_final_filled.gds -rd threads=$(NUM_CORES)
	mv $(RESULTS)/6_final_filled.gds $@

gds: $(RESULTS)/6_final.gds

# sign-off
# Every stage is rebuilt as its inputs require, then the sign-off command
# and the project's own checks run on the final database.
SIGNOFF_CHECKS = check-reset4state check-scan check-mbist-netlist check-clk-sys check-utilization \
  check-close-loop check-mbist-drop

# The checks run whatever the command's verdict, and the target fails if
# either the command or any check failed.
signoff: gds
	@status=0; \
	signoff run signoff/kokum_cp.toml -j $(NUM_CORES) --record --out build/signoff/kokum_cp || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) ir-map test-checks || status=1; \
	exit $$status

# hand-off views
# Each Liberty view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typ fast

handoff: gds
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/kokum_cp.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/kokum_cp.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/kokum_cp.spef
	cp constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/capture.sdc $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(RESULTS)/kokum_cp_$$corner.lib $(HANDOFF)/kokum_cp_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/kokum_cp.lef $(HANDOFF)/kokum_cp.lef
