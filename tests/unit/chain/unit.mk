CHAIN_BUILD := build/unit/chain
CHAIN_STAGES := 1 3 4
CHAIN_READY := +ready_high +random_ready +block_stall

.PHONY: unit-chain
unit-chain:
	PYTHONPATH=model:tests/unit/chain python3 tests/unit/chain/check_float.py
	PYTHONPATH=model:tests/unit/chain python3 tests/unit/chain/gen_vectors.py --out $(CHAIN_BUILD) --stages $(CHAIN_STAGES)
	@set -e; for stages in $(CHAIN_STAGES); do \
		for ready in $(CHAIN_READY); do \
			$(SIM) -f tests/unit/chain/files.f --top tb_chain --seed $$stages \
				-G ICI_STAGES=$$stages +dir=$(CHAIN_BUILD)/s$$stages $$ready; \
		done; \
	done
