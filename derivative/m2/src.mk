# revision 2.2 sources: the derivative's copy, made as make 4lane-src makes
# it, with the revision 2.2 patch applied last
M2 := build/rnc_chip_4lane_m2
M2_SRC := $(M2)/src
M2_STAMPS := $(M2)/stamps
M2_LOGS := $(M2)/logs
M2_COPY := $(D4_COPY)
M2_PATCH := derivative/m2/rnc_chip_4lane_m2.patch
M2_CASES := tests/cases/4lane_m2
M2_CASES_REF ?= $(M2_CASES)

.PHONY: 4lane-m2-src 4lane-m2-synth 4lane-m2-cases 4lane-m2-cases-check 4lane-m2-cases-check-test

4lane-m2-src: $(M2)/src.done

$(M2_STAMPS)/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/rev2.patch derivative/rnc_chip_4lane.patch $(M2_PATCH) $$(find derivative/flow $(M2_COPY) -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# old copies are kept beside the new one, as for the derivative
$(M2)/src.done: $(M2_STAMPS)/src
	rm -rf $(M2)/src.next $@
	mkdir -p $(M2)/src.next
	cp -r $(M2_COPY) $(M2)/src.next/
	patch -p1 --no-backup-if-mismatch -s -d $(M2)/src.next < eco/rev2.patch
	patch -p1 --no-backup-if-mismatch -s -d $(M2)/src.next < derivative/rnc_chip_4lane.patch
	cp derivative/flow/* $(M2)/src.next/flow/
	patch -p1 --no-backup-if-mismatch -s -d $(M2)/src.next < $(M2_PATCH)
	if [ -d $(M2_SRC) ]; then mv $(M2_SRC) $(M2)/src.$$(date +%s%N); fi
	mv $(M2)/src.next $(M2_SRC)
	touch $@

# reference netlist of the revision 2.2 RTL, by the copy's own synthesis
# script, redone when the RTL or the script changes
4lane-m2-synth: $(M2)/1_synth.v

$(M2_STAMPS)/synth_rtl: $(M2)/src.done FORCE
	@{ sha256sum $(M2_SRC)/rtl/*.sv $(M2_SRC)/flow/synth.tcl $(M2_SRC)/flow/settings.tcl; echo "N_LANES=$(N_LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M2)/1_synth.v: $(M2_STAMPS)/synth_rtl
	@mkdir -p $(M2_LOGS)
	cd $(M2_SRC) && SYNTH_OUT=$(abspath $(M2)) BUILD_DIR=$(abspath $(M2)) $(YOSYS) flow/synth.tcl 2>&1 \
	  | tee $(abspath $(M2_LOGS))/1_synth.log

# the revision 2.2 vectors come from the copy's model
4lane-m2-cases: $(M2)/src.done
	python3 $(M2_SRC)/model/gen_cases.py --out $(M2_CASES)

4lane-m2-cases-check: $(M2)/src.done
	@rm -rf $(M2)/cases
	python3 $(M2_SRC)/model/gen_cases.py --out $(M2)/cases
	@diff -r -x README.rst $(M2_CASES_REF) $(M2)/cases || { echo "$(M2_CASES_REF) is out of date, run make 4lane-m2-cases"; exit 1; }

# the release 2.3 vectors, whose divergence case sets DIV at the fourth
# clamped update, must fail the check
4lane-m2-cases-check-test: $(M2)/src.done
	@mkdir -p $(M2_LOGS)
	@log=$(M2_LOGS)/cases_check_test.log; \
	if $(MAKE) --no-print-directory 4lane-m2-cases-check M2_CASES_REF=tests/cases/4lane > $$log 2>&1; then \
	  cat $$log; echo "4lane-m2-cases-check passed the release 2.3 vectors"; exit 1; \
	elif grep -q '^tests/cases/4lane is out of date' $$log && grep -q 'divergence_div_expect.hex' $$log; then \
	  grep -E '^(diff|Only in|tests/cases)' $$log; echo "4lane-m2-cases-check failed the release 2.3 vectors, as it must"; \
	else \
	  tail -20 $$log; echo "4lane-m2-cases-check did not run"; exit 1; \
	fi
