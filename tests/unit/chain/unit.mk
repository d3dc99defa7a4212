CHAIN_BUILD := build/unit/chain
CHAIN_STAGES := 1 3 4
CHAIN_READY := +ready_high +random_ready +block_stall
CHAIN_RTL ?= rtl/drx_pilot.sv rtl/drx_ici.sv rtl/drx_out.sv

.PHONY: unit-chain
unit-chain:
	PYTHONPATH=model:tests/unit/chain python3 tests/unit/chain/check_float.py
	PYTHONPATH=model:tests/unit/chain python3 tests/unit/chain/gen_vectors.py --out $(CHAIN_BUILD) --stages $(CHAIN_STAGES)
	@set -e; for stages in $(CHAIN_STAGES); do \
		for ready in $(CHAIN_READY); do \
			$(SIM) $(CHAIN_RTL) tests/unit/chain/tb_chain.sv --top tb_chain --seed $$stages \
				-G ICI_STAGES=$$stages +dir=$(CHAIN_BUILD)/s$$stages $$ready; \
		done; \
	done
