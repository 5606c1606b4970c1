# revision 2, made on the routed release 1.3 database (Herblay-RNC revision 2 ECO)
REV2 := build/$(DESIGN)_rev2
REV2_SRC := $(REV2)/src
REV2_STAMPS := $(REV2)/stamps
REV2_LOGS := $(REV2)/logs
REV2_COPY := rtl tb model flow scripts tests constraints design.json

.PHONY: rev2-src rev2-synth rev2-route rev2-eco rev2-finish rev2-gds rev2-cases rev2-cases-check

# the patched sources, in a copy: eco/rev2.patch is revision 2 as the
# derivative has it too.
REV2_PATCHES := eco/rev2.patch

rev2-src: $(REV2)/src.done

$(REV2_STAMPS)/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(REV2_PATCHES) $$(find $(REV2_COPY) -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV2)/src.done: $(REV2_STAMPS)/src
	rm -rf $(REV2_SRC) $@
	mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPY) $(REV2_SRC)/
	for file in $(REV2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV2_SRC) < $$file || exit 1; done
	touch $@

# the revision 2 vectors come from the patched model
rev2-cases: $(REV2)/src.done
	python3 $(REV2_SRC)/model/gen_cases.py --out tests/cases/rev2

rev2-cases-check: $(REV2)/src.done
	@rm -rf $(REV2)/cases
	python3 $(REV2_SRC)/model/gen_cases.py --out $(REV2)/cases
	@diff -r -x README.rst tests/cases/rev2 $(REV2)/cases || { echo "tests/cases/rev2 is out of date, run make rev2-cases"; exit 1; }

# reference netlist of the patched RTL, by the release's synthesis script
rev2-synth: $(REV2)/1_synth.v

$(REV2)/1_synth.v: $(REV2)/src.done
	@mkdir -p $(REV2_LOGS)
	cd $(REV2_SRC) && SYNTH_OUT=$(abspath $(REV2)) $(YOSYS) flow/synth.tcl 2>&1 | tee $(abspath $(REV2_LOGS))/1_synth.log

# patch logic, synthesized alone
$(REV2_STAMPS)/patch: FORCE
	@mkdir -p $(@D)
	$(call stamp,eco/rev2_patch.v eco/rev2_patch_synth.tcl $(SETTINGS))

$(REV2)/patch.json: $(REV2_STAMPS)/patch
	REV2_BUILD=$(REV2) $(YOSYS) eco/rev2_patch_synth.tcl

# the patch on the routed release 1.3 database, with its nets routed
rev2-route: $(REV2)/5_2_route.odb

$(REV2_STAMPS)/route: $(BUILD)/5_3_eco.odb $(REV2)/1_synth.v $(REV2)/patch.json FORCE
	$(call stamp,$(BUILD)/5_3_eco.odb $(REV2)/1_synth.v $(REV2)/patch.json eco/rev2_eco.tcl $(SETTINGS) $(SDC_FILES))

$(REV2)/5_2_route.odb: $(REV2_STAMPS)/route
	@mkdir -p $(REV2_LOGS)
	@echo "5_2_eco_route: $(OPENROAD) eco/rev2_eco.tcl"
	@start=$$(date +%s); \
	START_DB=$(BUILD)/5_3_eco.odb REV2_BUILD=$(REV2) BUILD_DIR=$(REV2) $(OPENROAD) eco/rev2_eco.tcl 2>&1 \
	  | tee $(REV2_LOGS)/5_2_eco_route.log && \
	echo "5_2_eco_route $$(( $$(date +%s) - start )) s" | tee $(REV2_LOGS)/5_2_eco_route.time

# extraction, and repair rounds where it shows a miss; then fill and views
# and the GDS by the release's scripts
rev2-eco: $(REV2)/5_3_eco.odb

$(REV2_STAMPS)/eco: $(REV2)/5_2_route.odb FORCE
	$(call stamp,$< eco/rev2_rounds.sh flow/eco.tcl flow/extract.tcl flow/eco_report.tcl flow/corner_spef.tcl $(SETTINGS) $(SDC_FILES),ECO_ROUNDS=$(ECO_ROUNDS))

$(REV2)/5_3_eco.odb: $(REV2_STAMPS)/eco
	BUILD_DIR=$(REV2) eco/rev2_rounds.sh $(REV2) $(REV2_LOGS) $(ECO_ROUNDS)

rev2-finish: $(REV2)/6_final.odb

$(REV2_STAMPS)/finish: $(REV2)/5_3_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(SETTINGS))

$(REV2)/6_final.odb: $(REV2_STAMPS)/finish
	@mkdir -p $(REV2_LOGS)
	BUILD_DIR=$(REV2) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(REV2_LOGS)/6_final.log

rev2-gds: $(REV2)/6_final.gds

$(REV2_STAMPS)/gds: $(REV2)/6_final.odb FORCE
	$(call stamp,$(REV2)/6_final.def flow/stream.py flow/seal_fill.py)

$(REV2)/6_final.gds: $(REV2_STAMPS)/gds
	klayout -zz -r flow/stream.py -rd in_def=$(REV2)/6_final.def -rd out_gds=$(REV2)/6_1_merged.gds 2>&1 \
	  | tee $(REV2_LOGS)/6_1_stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/seal_fill.py -rd in_gds=$(REV2)/6_1_merged.gds -rd out_gds=$@ -rd threads=4 2>&1 \
	  | tee $(REV2_LOGS)/6_2_seal_fill.log

# the README's picture: revision 2 with its cells marked against release 1.3
.PHONY: chip-picture

chip-picture: $(REV2)/6_final.odb $(BUILD)/6_final.odb
	klayout -zz -r scripts/chip_picture.py -rd def=$(REV2)/6_final.def -rd base_def=$(BUILD)/6_final.def -rd png=runs/chip.png

# the kit's antenna deck with no diode credited above the layer that joins
# it, on any GDS (runs/antenna_strict.rst). Markers do not fail the target,
# a deck that stops or a report that can't be read does.
.PHONY: antenna-strict antenna-strict-test

antenna-strict:
	@test -n "$(GDS)" || { echo "antenna-strict: give the layout, as in make antenna-strict GDS=$(BUILD)/6_final.gds"; exit 1; }
	bash scripts/antenna_strict.sh $(GDS) build/antenna/$(notdir $(patsubst %/,%,$(dir $(GDS))))

# the summary must fail on an empty report and on one cut inside a marker.
antenna-strict-test:
	@mkdir -p build/antenna/tests
	@: > build/antenna/tests/antenna_empty.lyrdb
	@for report in build/antenna/tests/antenna_empty.lyrdb tests/cases/antenna_truncated.lyrdb; do \
	  log=build/antenna/tests/$$(basename $$report .lyrdb).log; \
	  if bash scripts/antenna_strict.sh --report $$report > $$log 2>&1; then \
	    cat $$log; echo "antenna-strict read $$report"; exit 1; \
	  elif grep -q '^ANTENNA FAIL: .* cannot be read' $$log; then \
	    cat $$log; echo "antenna-strict failed on $$report, as it must"; \
	  else \
	    tail -20 $$log; echo "antenna-strict did not run on $$report"; exit 1; \
	  fi; \
	done
