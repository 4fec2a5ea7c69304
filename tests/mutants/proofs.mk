YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc
MUTANT_WORK ?= build/mutants

.PHONY: prove-mutants test-prove-mutants

# Survivors of the sign-off mutant check that are equal to the design at the outputs of their
# module. Each proof compares the module with its mutant from a common start of zeros, as the
# sign-off command's own proof does, with every input free, reset included.
# Mutants are named by their numbers in the draw on commit 677e8d9's RTL; in run r030's draw
# they are 100 and 29.
define prove_mutant
	@mkdir -p $(MUTANT_WORK)/$(1)
	sed -f $(2) $(3) > $(MUTANT_WORK)/$(1)/mutant.v
	@! cmp -s $(3) $(MUTANT_WORK)/$(1)/mutant.v || { echo "$(1): $(2) changes nothing in $(3)"; exit 1; }
	TMPDIR=/tmp $(YOSYS) -q -l $(MUTANT_WORK)/$(1)/yosys.log -p "read_verilog $(3); rename $(4) original; \
	  read_verilog $(MUTANT_WORK)/$(1)/mutant.v; rename $(4) mutant; proc; \
	  miter -equiv -flatten original mutant miter; hierarchy -top miter; \
	  async2sync; dffunmap; formalff -clk2ff; setundef -init -zero; techmap; aigmap; opt_clean; \
	  write_aiger -zinit $(MUTANT_WORK)/$(1)/miter.aig"
	$(YOSYS_ABC) -c "read_aiger $(MUTANT_WORK)/$(1)/miter.aig; dprove" > $(MUTANT_WORK)/$(1)/abc.log 2>&1
	@tail -1 $(MUTANT_WORK)/$(1)/abc.log
endef

# 98: bit 1 of the transmitter's beat count inverted on every load but the start, so the beats
# count 0, 3, 2 and an idle transmitter holds 2
# 28: head_stable of the sorting queue without its reset, drawn in u_reorder1
prove-mutants:
	$(call prove_mutant,98,tests/mutants/98.sed,rtl/pair_transmitter.v,pair_transmitter)
	@grep -q "^Networks are equivalent" $(MUTANT_WORK)/98/abc.log
	$(call prove_mutant,28,tests/mutants/28.sed,rtl/reorder_queue.v,reorder_queue)
	@grep -q "^Networks are equivalent" $(MUTANT_WORK)/28/abc.log
	@echo "MUTANT PROOFS PASS"

# the proofs must reject a change that shows at the outputs: bit 0 in place of bit 1, and a
# head_stable held at 1
test-prove-mutants:
	$(call prove_mutant,98_bit0,tests/cases/mutant_98_bit0.sed,rtl/pair_transmitter.v,pair_transmitter)
	@grep -qi "^Networks are not equivalent" $(MUTANT_WORK)/98_bit0/abc.log
	$(call prove_mutant,28_stuck,tests/cases/mutant_28_stuck.sed,rtl/reorder_queue.v,reorder_queue)
	@grep -qi "^Networks are not equivalent" $(MUTANT_WORK)/28_stuck/abc.log
	@echo "MUTANT PROOF CASES PASS"
