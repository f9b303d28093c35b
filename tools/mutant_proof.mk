# Equivalence proof of the mutant that holds read_member of the last pair's first single group at 1
# (the sign-off draw's mutant 97), included by the top Makefile

MUTANT_PROOF_BUILD ?= build/mutant_proof
MUTANT_PROOF_LIB = $(SLOW_STDCELL_LIB)
.PHONY: mutant-proof mutant-proof-case revb-mutant-proof revb-mutant-proof-case sdirx8-mutant-proof sdirx8-mutant-proof-case

# Pair aligner of the build as a top of its own, with the port list taken from group_aligner
# (of the RTL in folder $(2), rtl by default), or a quad aligner where $(3) is 4
define MUTANT_PROOF_WRAPPER
{ sed -n '/^module group_aligner/,/^);/p' $(or $(2),rtl)/group_aligner.sv \
    | sed -e 's/^module group_aligner/module pair_aligner/' -e 's/parameter int LANES = 4/parameter int LANES = $(or $(3),2)/'; \
  printf '\n  group_aligner #(.LANES(LANES)) u_aligner (.*);\n\nendmodule\n'; } > $(1)/pair_aligner.sv
endef

# release_group with a STUCK parameter that holds every reader of read_member at 1
define MUTANT_PROOF_STUCK_GROUP
sed -e 's/^  parameter int MEMBERS = 4$$/  parameter int MEMBERS = 4,\n  parameter bit STUCK = 1'"'"'b0/' \
    -e 's/read_member <= /read_member_q <= /' \
    -e 's/^  logic \[MEMBERS-1:0\] read_member;$$/  logic [MEMBERS-1:0] read_member;\n  logic [MEMBERS-1:0] read_member_q;\n\n  assign read_member = STUCK ? '"'"'1 : read_member_q;/' \
    $(or $(2),rtl)/release_group.sv > $(1)/release_group.sv
grep -q "read_member_q <= read_release" $(1)/release_group.sv
endef

# $(call MUTANT_PROOF_JOB,FOLDER,GOLDEN,CANDIDATE): both designs from a reset of two clock ticks
define MUTANT_PROOF_JOB
printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(2).v', 'in/$(2).v.boxes']" \
  "  - ['in/$(3).v', 'in/$(2).v.boxes']" \
  "verilog_design1_top: 'pair_aligner'" \
  "verilog_design2_top: 'pair_aligner'" \
  "liberty_files: ['$(MUTANT_PROOF_LIB)']" \
  "mode: reset" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 2" \
  "clock: ['clk']" \
  "coarse_cells: true" \
  "golden_x: free" \
  "budget_wall_s: 600" \
  "threads: 4" \
  > $(1)/$(2)_$(3).yaml
endef

# $(call MUTANT_PROOF_RUN,FOLDER,MEMBERS,INDEX[,RTL[,LANES]]): the design's pair aligner (or aligner
# of LANES lanes) against one with the read_member of group INDEX among those of MEMBERS lanes held
# at 1. The mutant is synthesized, proved equal to its own RTL, and then compared with the design.
# The exit code of the second comparison is left in FOLDER/verdict.
define MUTANT_PROOF_RUN
rm -rf $(1) && mkdir -p $(1)/in $(1)/mutant
$(call MUTANT_PROOF_WRAPPER,$(1),$(4),$(5))
$(call MUTANT_PROOF_STUCK_GROUP,$(1)/mutant,$(4))
sed -e 's/^      \.MEMBERS ($(2))$$/      .MEMBERS ($(2)),\n      .STUCK   ($(3))/' $(or $(4),rtl)/group_aligner.sv > $(1)/mutant/group_aligner.sv
grep -q "STUCK   ($(3))" $(1)/mutant/group_aligner.sv
$(call MUTANT_PROOF_COMPARE,$(1),$(or $(4),rtl)/release_group.sv $(or $(4),rtl)/group_aligner.sv,$(1)/mutant/release_group.sv $(1)/mutant/group_aligner.sv)
endef

# $(call MUTANT_PROOF_COMPARE,FOLDER,DESIGN_FILES,MUTANT_FILES): both under the pair aligner's top
define MUTANT_PROOF_COMPARE
$(SYNTH_EXE) ref --top pair_aligner --findings $(1)/design_findings.txt -o $(1)/in/design.v \
  $(2) $(1)/pair_aligner.sv > $(1)/design_ref.log 2>&1
$(SYNTH_EXE) ref --top pair_aligner --findings $(1)/mutant_findings.txt -o $(1)/in/mutant.v \
  $(3) $(1)/pair_aligner.sv > $(1)/mutant_ref.log 2>&1
$(SYNTH_EXE) --top pair_aligner --lib $(MUTANT_PROOF_LIB) --threads 4 --same-polarity -o $(1)/in/mutant_net.v \
  $(3) $(1)/pair_aligner.sv > $(1)/mutant_synth.log 2>&1
$(call MUTANT_PROOF_JOB,$(1),mutant,mutant_net)
$(call MUTANT_PROOF_JOB,$(1),design,mutant_net)
cd $$(realpath $(1)) && $(EQUIV_EXE) --config mutant_mutant_net.yaml > mutant_mutant_net.log 2>&1; \
  status=$$?; tail -1 mutant_mutant_net.log; test $$status -eq 0
cd $$(realpath $(1)) && $(EQUIV_EXE) --config design_mutant_net.yaml > design_mutant_net.log 2>&1; \
  echo $$? > verdict; tail -1 design_mutant_net.log
endef

# $(call MUTANT_PROOF_HEAD_RUN,FOLDER,LANE,HEAD[,RTL[,LANES]]): revision B's pair aligner (or that
# of the RTL in RTL, of LANES lanes) against one whose lane LANE compares its EAV marker with head
# HEAD's marker taken with bit 4 at 1 (the sign-off draw's mutant 21 of revision B is lane 1
# against head 1)
define MUTANT_PROOF_HEAD_RUN
rm -rf $(1) && mkdir -p $(1)/in $(1)/mutant
$(call MUTANT_PROOF_WRAPPER,$(1),$(or $(4),$(REVB_SOURCE)/rtl),$(5))
sed -e 's/^        head_equal\[k\] = eav_marker\[j\] == head_marker\[k\];$$/        head_equal[k] = eav_marker[j] == (head_marker[k] | ((j == $(2) \&\& k == $(3)) ? 11'"'"'h010 : 11'"'"'h000));/' \
  $(or $(4),$(REVB_SOURCE)/rtl)/group_aligner.sv > $(1)/mutant/group_aligner.sv
grep -q "j == $(2) && k == $(3)" $(1)/mutant/group_aligner.sv
$(call MUTANT_PROOF_COMPARE,$(1),$(or $(4),$(REVB_SOURCE)/rtl)/release_group.sv $(or $(4),$(REVB_SOURCE)/rtl)/group_aligner.sv,$(or $(4),$(REVB_SOURCE)/rtl)/release_group.sv $(1)/mutant/group_aligner.sv)
endef

# A single group reads its only member in every release, so the stuck bit changes nothing
mutant-proof:
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_BUILD)/single,1,j == 0)
	test "$$(cat $(MUTANT_PROOF_BUILD)/single/verdict)" -eq 0

# The same bit of the pair's dual group, which a forced release can leave at 0, must be found
mutant-proof-case:
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_BUILD)/dual,2,d == 0)
	@if [ "$$(cat $(MUTANT_PROOF_BUILD)/dual/verdict)" -eq 1 ]; then \
	  echo "stuck read_member of the dual group found"; \
	else \
	  echo "the proof did not find the stuck read_member of the dual group"; exit 1; \
	fi

# Revision B: mutant 97 as above on its RTL, and mutant 21, which changes a comparison that only
# counts where the lane is substituted and its own head is the one chosen, which never happens
revb-mutant-proof: revb-src
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_BUILD)/revb_single,1,j == 0,$(REVB_SOURCE)/rtl)
	$(call MUTANT_PROOF_HEAD_RUN,$(MUTANT_PROOF_BUILD)/revb_head,1,1)
	test "$$(cat $(MUTANT_PROOF_BUILD)/revb_single/verdict)" -eq 0
	test "$$(cat $(MUTANT_PROOF_BUILD)/revb_head/verdict)" -eq 0

# The same bit of lane 1's comparison with head 0, which a forced release that chose lane 0 and
# substituted lane 1 reads, must be found
revb-mutant-proof-case: revb-src
	$(call MUTANT_PROOF_HEAD_RUN,$(MUTANT_PROOF_BUILD)/revb_head_case,1,0)
	@if [ "$$(cat $(MUTANT_PROOF_BUILD)/revb_head_case/verdict)" -eq 1 ]; then \
	  echo "changed comparison with head 0 found"; \
	else \
	  echo "the proof did not find the changed comparison with head 0"; exit 1; \
	fi

# The eight-lane derivative: mutants 97 and 25 of its draw are the same two changes in quad 1's
# aligner, a quad aligner there, and are proved on one
sdirx8-mutant-proof: sdirx8-src
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_BUILD)/sdirx8_single,1,j == 0,$(SDIRX8_SOURCE)/rtl,4)
	$(call MUTANT_PROOF_HEAD_RUN,$(MUTANT_PROOF_BUILD)/sdirx8_head,1,1,$(SDIRX8_SOURCE)/rtl,4)
	test "$$(cat $(MUTANT_PROOF_BUILD)/sdirx8_single/verdict)" -eq 0
	test "$$(cat $(MUTANT_PROOF_BUILD)/sdirx8_head/verdict)" -eq 0

# Lane 1's comparison with head 0 of a quad aligner, which a forced release that chose lane 0 and
# substituted lane 1 reads, must be found
sdirx8-mutant-proof-case: sdirx8-src
	$(call MUTANT_PROOF_HEAD_RUN,$(MUTANT_PROOF_BUILD)/sdirx8_head_case,1,0,$(SDIRX8_SOURCE)/rtl,4)
	@if [ "$$(cat $(MUTANT_PROOF_BUILD)/sdirx8_head_case/verdict)" -eq 1 ]; then \
	  echo "changed comparison with head 0 found"; \
	else \
	  echo "the proof did not find the changed comparison with head 0"; exit 1; \
	fi
