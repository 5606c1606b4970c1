# the spare checks on the revision 2.2 database, which know the spares that
# the patch uses from the list committed with it
M2_SPARES_USED := $(abspath derivative/m2/spares_used.txt)
M2_CHECK_DB ?= $(abspath $(M2)/6_final.odb)
M2_SPARE_BASE_DB := $(abspath build/rnc_chip_4lane/6_final.odb)

.PHONY: 4lane-m2-check-spares 4lane-m2-check-spares-test

# the spare clusters, their ties and chains, and the spares left by type
4lane-m2-check-spares: $(M2)/src.done
	cd $(M2_SRC) && BUILD_DIR=$(abspath $(M2)) SPARES_USED=$(M2_SPARES_USED) CHECK_ITEMS="spares chains" \
	  CHECK_DB=$(M2_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the check must pass three spares of release 2.3 connected as a toggle
# register when the list names them, fail when the list leaves the mux out
# and names a nand that is still tied and a cell that does not exist, and
# still fail the spare fault case with the list
4lane-m2-check-spares-test: $(M2)/src.done
	@mkdir -p $(M2)/tests
	cd $(M2_SRC) && BUILD_DIR=$(abspath $(M2)) FAULT_DB=$(M2_SPARE_BASE_DB) $(OPENROAD) tests/cases/spare_used_faults.tcl
	@cd $(M2_SRC) && log=$(abspath $(M2))/tests/spare_used.log; \
	if BUILD_DIR=$(abspath $(M2)) SPARES_USED=$(abspath $(M2))/tests/spare_used.txt CHECK_ITEMS="spares chains" \
	    CHECK_DB=$(abspath $(M2))/tests/spare_used.odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	  grep -E '^(PASS spare_ties|PASS spare_used|spares left)' $$log; echo "the spare check passed the spares used as listed, as it must"; \
	else \
	  cat $$log; echo "the spare check failed the spares used as listed"; exit 1; \
	fi
	@cd $(M2_SRC) && log=$(abspath $(M2))/tests/spare_used_wrong.log; \
	if BUILD_DIR=$(abspath $(M2)) SPARES_USED=$(abspath $(M2))/tests/spare_used_wrong.txt CHECK_ITEMS="spares chains" \
	    CHECK_DB=$(abspath $(M2))/tests/spare_used.odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	  cat $$log; echo "the spare check passed a wrong list of used spares"; exit 1; \
	elif grep -q '^FAIL spare_ties: .*spare_[0-9]*_mux/A0 not tied' $$log && \
	    grep -q '^FAIL spare_used: .*spare_[0-9]*_nand still has every input tied' $$log && \
	    grep -q '^FAIL spare_used: .*spare_[0-9]*_missing is not a spare' $$log; then \
	  grep '^FAIL' $$log; echo "the spare check failed the wrong list, as it must"; \
	else \
	  cat $$log; echo "the spare check failed, but not on the wrong list"; exit 1; \
	fi
	cd $(M2_SRC) && BUILD_DIR=$(abspath $(M2)) FAULT_DB=$(M2_SPARE_BASE_DB) $(OPENROAD) tests/cases/spare_faults.tcl
	@cd $(M2_SRC) && log=$(abspath $(M2))/tests/spare_faults_used.log; \
	if BUILD_DIR=$(abspath $(M2)) SPARES_USED=$(abspath $(M2))/tests/spare_used.txt CHECK_ITEMS="spares chains" \
	    CHECK_DB=$(abspath $(M2))/tests/spare_faults.odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	  cat $$log; echo "the spare check passed faulty spare cells with a list"; exit 1; \
	elif grep -q '^FAIL spare_reach: ' $$log && grep -q '^FAIL spare_regions: no cluster in lane 2 band' $$log && \
	    grep -q '^FAIL spare_keepouts: .* in the pin strip of u_core.u_lattice.u_state.u_macro' $$log && \
	    grep -q '^FAIL spare_mix: ' $$log && grep -q '^FAIL spare_ties: .*_flop is dont_touch' $$log && \
	    grep -q '^FAIL revision_field: ' $$log && grep -q '^FAIL spare_chains: .*spare_[0-9]*_flop' $$log; then \
	  grep FAIL $$log; echo "the spare check failed the faulty spare cells with a list, as it must"; \
	else \
	  cat $$log; echo "the spare check failed, but not on every spare fault"; exit 1; \
	fi
