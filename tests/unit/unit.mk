# ----------------------------------------------------------------------------
# unit.mk  Unit benches of the RTL blocks
# ----------------------------------------------------------------------------

.PHONY: unit unit-fma unit-divider unit-cache unit-dma unit-ring unit-control

unit: unit-fma unit-divider unit-cache unit-dma unit-ring unit-control

unit-fma:
	$(MAKE) -C tests/unit/fma test negative

unit-divider:
	$(MAKE) -C tests/unit/divider test negative

unit-cache:
	$(MAKE) -C tests/unit/cache test

unit-dma:
	tests/unit/dma/run.sh 1 2

unit-ring:
	tests/unit/ring/run.sh rtl 1 2

unit-control:
	tests/unit/control/run.sh
