# mask change list: release 2.4's GDS against release 2.3's, layer by
# layer. Both files are read as they stand, so the target builds neither.
MASKS_BASE ?= build/rnc_chip_4lane/6_final.gds
MASKS_NEW ?= build/rnc_chip_4lane_m2/6_final.gds
MASKS_OUT ?= build/rnc_chip_4lane_m2/masks.txt
MASKS_TESTS := build/rnc_chip_4lane_m2/tests/masks
MASKS_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS := klayout -zz -r derivative/m2/masks.py -rd layers=$(MASKS_LAYERS) -rd threads=4 \
  -rd base_label=2.3 -rd new_label=2.4

.PHONY: 4lane-m2-masks 4lane-m2-masks-test

4lane-m2-masks:
	@mkdir -p $(dir $(MASKS_OUT))
	$(MASKS) -rd base=$(MASKS_BASE) -rd new=$(MASKS_NEW) -rd out=$(MASKS_OUT)

# the comparison must fail on a copy of release 2.3's GDS with one standard
# cell moved by 2 um, naming the base layers, and on a truncated GDS, a GDS
# without the top cell and one whose top cell is empty
4lane-m2-masks-test:
	@mkdir -p $(MASKS_TESTS)
	klayout -zz -r tests/cases/m2_mask_faults.py -rd in_gds=$(MASKS_BASE) -rd out_dir=$(MASKS_TESTS)
	@log=$(MASKS_TESTS)/moved.log; \
	if $(MASKS) -rd base=$(MASKS_BASE) -rd new=$(MASKS_TESTS)/moved.gds -rd out=$(MASKS_TESTS)/moved.txt > $$log 2>&1; then \
	  cat $$log; echo "4lane-m2-masks passed a moved cell"; exit 1; \
	elif grep -q '^FAIL masks: [0-9]* changed layers outside .*Activ\.drawing 1/0.*GatPoly\.drawing 5/0' $$log; then \
	  grep -E '^(changed masks|FAIL)' $$log; echo "4lane-m2-masks failed the moved cell, as it must"; \
	else \
	  tail -20 $$log; echo "4lane-m2-masks failed, but not on the base layers of the moved cell"; exit 1; \
	fi
	@for fault in truncated:'cannot read' no_top:'has no top cell rnc_chip' empty:'empty comparison'; do \
	  name=$${fault%%:*}; log=$(MASKS_TESTS)/$$name.log; \
	  if $(MASKS) -rd base=$(MASKS_BASE) -rd new=$(MASKS_TESTS)/$$name.gds -rd out=$(MASKS_TESTS)/$$name.txt > $$log 2>&1; then \
	    cat $$log; echo "4lane-m2-masks passed the $$name GDS"; exit 1; \
	  elif grep -q "^FAIL masks: .*$${fault#*:}" $$log; then \
	    grep '^FAIL' $$log; echo "4lane-m2-masks failed the $$name GDS, as it must"; \
	  else \
	    tail -20 $$log; echo "4lane-m2-masks did not run on the $$name GDS"; exit 1; \
	  fi; \
	done
