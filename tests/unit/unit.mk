# ----------------------------------------------------------------------------
# unit.mk  Unit benches of the RTL blocks
# ----------------------------------------------------------------------------

.PHONY: unit unit-fma unit-divider unit-cache unit-dma unit-ring unit-control unit-equivalence unit-lockstep \
        equivalence

unit: unit-fma unit-divider unit-cache unit-dma unit-ring unit-control unit-equivalence unit-lockstep

unit-fma:
	$(MAKE) -C tests/unit/fma test negative

unit-divider:
	$(MAKE) -C tests/unit/divider test negative

unit-cache:
	$(MAKE) -C tests/unit/cache test write

unit-dma:
	tests/unit/dma/run.sh 1 2

unit-ring:
	tests/unit/ring/run.sh rtl 1 2

unit-control:
	tests/unit/control/run.sh

unit-equivalence:
	python3 tests/unit/equivalence/prove_mutants.py --only adapter --parallel 2
	python3 tests/unit/equivalence/prove_mutants.py --only shadow --parallel 2

# The top-level bench at two and four lanes, with a mutant copy in lockstep
unit-lockstep:
	python3 tests/unit/lockstep/run.py --lanes 2 4 --threads 3

# Every mutant proof. The divider and lane proofs can run for an hour each,
# so they stay out of the unit target.
equivalence:
	python3 tests/unit/equivalence/prove_mutants.py --parallel 3
