# Equivalence proofs of the mutants that survive sign-off's mutant check

BUILD ?= build
FORMAL_DIR := $(BUILD)/formal
FORMAL_CPUS ?= 12-14
export FORMAL_CPUS

MUTANT_PROOFS ?= packer_leader_clear sum_slot leader_queue_bit leader_count_bit leader_count_bit_data \
  packer_write_hold fifo_write_enable compact_count_reset compact_count_reset_valid

# Per proof: mutation, mutated module, its unmutated sources, and the registers
# that the mutation may change (all: compare outputs only)
packer_leader_clear_PATCH ?= formal/mutants/packer_leader_clear.patch
packer_leader_clear_MODULE := tsc_packer
packer_leader_clear_SOURCES := rtl/ICGx1_ASAP7_75t_R.v rtl/tsc_clock_gate.sv rtl/tsc_record_pack.sv \
  rtl/tsc_write_queue.sv rtl/tsc_packer.sv
packer_leader_clear_SKIP := leader_valid

sum_slot_PATCH ?= formal/mutants/sum_slot.patch
sum_slot_MODULE := tsc_sum_collect
sum_slot_SOURCES := rtl/ICGx1_ASAP7_75t_R.v rtl/tsc_clock_gate.sv rtl/tsc_sum_collect.sv
sum_slot_SKIP := all

leader_queue_bit_PATCH ?= formal/mutants/leader_queue_bit.patch
leader_queue_bit_MODULE := tsc_tile_leader_out
leader_queue_bit_SOURCES := rtl/ICGx1_ASAP7_75t_R.v rtl/tsc_clock_gate.sv rtl/tsc_tile_leader_out.sv
leader_queue_bit_SKIP :=

leader_count_bit_PATCH ?= formal/mutants/leader_count_bit.patch
leader_count_bit_MODULE := tsc_tile_leader_out
leader_count_bit_SOURCES := $(leader_queue_bit_SOURCES)
leader_count_bit_SKIP := all

leader_count_bit_data_PATCH ?= formal/mutants/leader_count_bit.patch
leader_count_bit_data_MODULE := tsc_tile_leader_out
leader_count_bit_data_SOURCES := $(leader_queue_bit_SOURCES)
leader_count_bit_data_SKIP := remaining lead_valid

# The write port behaviour that fifo_write_enable assumes, on the design alone
packer_write_hold_PATCH ?= none
packer_write_hold_MODULE := tsc_packer
packer_write_hold_SOURCES :=
packer_write_hold_SKIP :=

fifo_write_enable_PATCH ?= formal/mutants/fifo_write_enable.patch
fifo_write_enable_MODULE := tsc_fifo_ram
fifo_write_enable_SOURCES := rtl/fakeregfile_128x64.v rtl/tsc_fifo_ram.sv
fifo_write_enable_SKIP := all

compact_count_reset_PATCH ?= formal/mutants/compact_count_reset.patch
compact_count_reset_MODULE := tsc_tile_compact
compact_count_reset_SOURCES := rtl/ICGx1_ASAP7_75t_R.v rtl/tsc_clock_gate.sv rtl/tsc_tile_compact.sv
compact_count_reset_SKIP := all

compact_count_reset_valid_PATCH ?= formal/mutants/compact_count_reset.patch
compact_count_reset_valid_MODULE := tsc_tile_compact
compact_count_reset_valid_SOURCES := $(compact_count_reset_SOURCES)
compact_count_reset_valid_SKIP := rec_count

.PHONY: mutant-proofs

# Every proof runs, one at a time on the three cores, before the target fails.
# A counterexample, an undecided proof or one that cannot run fails it.
mutant-proofs:
	@echo 1000 > /proc/self/oom_score_adj; \
	mkdir -p $(FORMAL_DIR); \
	failed=""; \
	$(foreach proof,$(MUTANT_PROOFS), \
	  bash formal/prove.sh $(proof) "$($(proof)_PATCH)" "$($(proof)_MODULE)" "$($(proof)_SOURCES)" \
	    "$($(proof)_SKIP)" $(FORMAL_DIR)/$(proof) > $(FORMAL_DIR)/$(proof).log 2>&1 || failed="$$failed $(proof)"; \
	  tail -n 1 $(FORMAL_DIR)/$(proof).log;) \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed (logs in $(FORMAL_DIR))"; exit 1; fi; \
	echo "mutant proofs: all equivalent"
