# SRAM CLOCK GATES
# Proofs that every SRAM access enable is covered by its gate enable, on the flit buffer and
# on the bank, each with a narrowed wrapper copy that must fail. The four-state runs are in
# tools/gates_tools.mk.
GATES_PROOFS ?= flitbuf_gates bank_gates

.PHONY: gates-proofs
proofs: gates-proofs

# A narrowed copy may differ from its wrapper only in its first line and its gate enable.
gates-proofs:
	cd $(FPC_ROOT) && test "$$(diff rtl/common/fpc_rf128x64.sv tests/cases/fpc_rf128x64_narrow.sv | grep -c '^<')" -eq 2
	cd $(FPC_ROOT) && test "$$(diff rtl/common/fpc_ram256x64.sv tests/cases/fpc_ram256x64_narrow.sv | grep -c '^<')" -eq 2
	cd $(FPC_ROOT) && for proof in $(GATES_PROOFS); do \
	  sby -f -j 1 --prefix $(BUILD_DIR)/proof/$$proof tests/cases/$$proof.sby || exit 1; \
	done

include $(FPC_ROOT)/tools/gates_tools.mk
