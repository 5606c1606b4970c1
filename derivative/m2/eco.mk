# the metal-only patch: computed from release 2.3's final netlist and the
# revision 2.2 netlist, and connected on release 2.3's database
M2_BASE_DB ?= $(D4)/6_final.odb
M2_BASE_NETLIST ?= $(D4)/6_final.v
M2_BASE_DEF ?= $(D4)/6_final.def
M2_REFERENCE ?= $(M2)/1_synth.v
M2_TESTS := $(M2)/tests/patch
M2_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
M2_PATCH_PY := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 derivative/m2/patch.py
M2_CHECK := $(M2_PATCH_PY) check --new $(M2_REFERENCE) $(addprefix --liberty ,$(M2_LIBS))
M2_CONNECT := START_DB=$(M2_BASE_DB) LIBERTY="$(M2_LIBS)" $(OPENROAD) derivative/m2/connect.tcl

.PHONY: 4lane-m2-patch 4lane-m2-connect 4lane-m2-patch-test

# the patch, as operations on spare cells; the stage fails when the spares
# it uses differ from derivative/m2/spares_used.txt
4lane-m2-patch: $(M2)/patch.tsv

$(M2_STAMPS)/patch: $(M2_REFERENCE) FORCE
	@mkdir -p $(@D)
	@sha256sum $(M2_BASE_NETLIST) $(M2_BASE_DEF) $(M2_REFERENCE) derivative/m2/patch.py derivative/m2/spares_used.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M2)/patch.tsv: $(M2_STAMPS)/patch
	@mkdir -p $(M2_LOGS)
	$(M2_PATCH_PY) compute --base $(M2_BASE_NETLIST) --base-def $(M2_BASE_DEF) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --new $(M2_REFERENCE) \
	  $(addprefix --liberty ,$(M2_LIBS)) --spares derivative/m2/spares_used.txt --out $(M2) 2>&1 \
	  | tee $(M2_LOGS)/patch.log

# the patch on the database, then the connected netlist against revision
# 2.2, every register equal
4lane-m2-connect: $(M2)/5_1_connect.odb

$(M2_STAMPS)/connect: $(M2)/patch.tsv FORCE
	@mkdir -p $(@D)
	@sha256sum $(M2_BASE_DB) $(M2)/patch.tsv $(M2_REFERENCE) derivative/m2/connect.tcl derivative/m2/patch.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M2)/5_1_connect.odb: $(M2_STAMPS)/connect
	@mkdir -p $(M2_LOGS)
	PATCH=$(M2)/patch.tsv OUT_DIR=$(M2) $(M2_CONNECT) 2>&1 | tee $(M2_LOGS)/5_1_connect.log
	$(M2_CHECK) --netlist $(M2)/5_1_connect.v --changed-nets $(M2)/changed_nets.txt \
	  --report $(M2)/connect_compare.txt 2>&1 | tee $(M2_LOGS)/5_1_connect_compare.log

# each check must fail: the patch without its revision field moves, and
# without the spare flop's reset, on the netlist; a spare whose place in
# patch.tsv is not the database's, in connect.tcl; and a list of used
# spares that the patch does not give
4lane-m2-patch-test: $(M2)/patch.tsv
	@mkdir -p $(M2_TESTS)
	@for fault in u_revision:'u_core.rd_data\[0\]' RESET_B:'div_count\[2\].*RESET_B'; do \
	  name=$${fault%%:*}; log=$(M2_TESTS)/no_$$name.log; \
	  grep -v "$$name" $(M2)/patch.tsv > $(M2_TESTS)/no_$$name.tsv; \
	  if $(M2_CHECK) --netlist $(M2_BASE_NETLIST) --patch $(M2_TESTS)/no_$$name.tsv > $$log 2>&1; then \
	    tail -5 $$log; echo "the check passed the patch without its $$name operations"; exit 1; \
	  elif grep -q "^  differ: .*$${fault#*:}" $$log && grep -q '^FAIL' $$log; then \
	    grep '^  differ:' $$log; echo "the check failed the patch without its $$name operations, as it must"; \
	  else \
	    tail -20 $$log; echo "the check did not run on the patch without its $$name operations"; exit 1; \
	  fi; \
	done
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "use" && !done { $$8 = $$8 + 3.78; done = 1 } { print }' \
	  $(M2)/patch.tsv > $(M2_TESTS)/moved.tsv
	@log=$(M2_TESTS)/moved.log; \
	if PATCH=$(M2_TESTS)/moved.tsv OUT_DIR=$(M2_TESTS) $(M2_CONNECT) > $$log 2>&1; then \
	  tail -5 $$log; echo "connect.tcl took a spare at another place"; exit 1; \
	elif grep -q 'use: .* at .*, not sg13g2_.* at ' $$log; then \
	  grep 'use:' $$log | head -1; echo "connect.tcl failed the spare at another place, as it must"; \
	else \
	  tail -20 $$log; echo "connect.tcl did not run on the moved spare"; exit 1; \
	fi
	@sed '1s/\t[a-z0-9]*\t/\tother\t/' derivative/m2/spares_used.txt > $(M2_TESTS)/spares_wrong.txt
	@log=$(M2_TESTS)/spares.log; \
	if $(M2_PATCH_PY) compute --base $(M2_BASE_NETLIST) --base-def $(M2_BASE_DEF) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --new $(M2_REFERENCE) \
	  $(addprefix --liberty ,$(M2_LIBS)) --spares $(M2_TESTS)/spares_wrong.txt --out $(M2_TESTS) > $$log 2>&1; then \
	  tail -5 $$log; echo "the patch stage passed a wrong list of spares"; exit 1; \
	elif grep -q '^the spares used differ from ' $$log; then \
	  grep -A2 '^the spares used differ' $$log; echo "the patch stage failed the wrong list of spares, as it must"; \
	else \
	  tail -20 $$log; echo "the patch stage did not run on the wrong list of spares"; exit 1; \
	fi
