# the patched database to the final views and the sealed, filled GDS: the
# changed nets routed on Metal1 to Metal4 with every other net held,
# extraction and timing, the final views, and the release's stream with the
# base's seal ring and fill, redone on Metal1 to Metal4 where the wiring
# changed
M2_BASE_GDS ?= $(D4)/6_final.gds
M2_ROUTE_ROUNDS := 4
M2_ROUTE_SCRIPTS := derivative/m2/route.sh derivative/m2/route_open.tcl derivative/m2/route.tcl \
  derivative/m2/splice.tcl derivative/m2/nets.tcl derivative/m2/wires.py
M2_TIMING_CASES := func/slow func/fast bist/slow bist/fast capture/slow capture/fast shift/slow shift/fast
M2_IN_SRC := cd $(M2_SRC) && BUILD_DIR=$(abspath $(M2))

.PHONY: 4lane-m2-route 4lane-m2-timing 4lane-m2-finish 4lane-m2-gds 4lane-m2-route-test

# runs a stage of revision 2.2 in its copy of the sources, with its log
# and its run time
define m2_run
	@mkdir -p $(M2_LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	( $(M2_IN_SRC) $(2) ) 2>&1 | tee $(M2_LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(M2_LOGS)/$(1).time
endef

define m2_stamp
	@mkdir -p $(M2_STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# routing with the other nets held, in rounds that release a held net where
# it denies a changed net its pin (derivative/m2/route.sh)
4lane-m2-route: $(M2)/5_2_route.odb 4lane-m2-timing

$(M2_STAMPS)/route: $(M2)/5_1_connect.odb $(M2)/src.done FORCE
	$(call m2_stamp,$(M2)/5_1_connect.odb $(M2)/changed_nets.txt $(M2_BASE_DEF) $(M2_ROUTE_SCRIPTS) \
	  $(M2_SRC)/flow/settings.tcl,ROUNDS=$(M2_ROUTE_ROUNDS))

$(M2)/5_2_route.odb: $(M2_STAMPS)/route
	$(M2_IN_SRC) $(abspath derivative/m2/route.sh) $(abspath $(M2)) $(abspath $(M2_LOGS)) $(abspath $(M2_BASE_DEF)) \
	  $(M2_ROUTE_ROUNDS)

# extraction, then setup and hold in every mode at both corners, one a
# session, with the worst paths through the routed nets
4lane-m2-timing: $(M2)/reports/5_3_timing.txt

$(M2_STAMPS)/timing: $(M2)/5_2_route.odb FORCE
	$(call m2_stamp,$(M2)/5_2_route.odb $(M2)/changed_nets.txt $(M2)/released_nets.txt derivative/m2/report.tcl \
	  $(M2_SRC)/flow/extract.tcl $(M2_SRC)/flow/corner_spef.tcl $(M2_SRC)/flow/settings.tcl $(wildcard $(M2_SRC)/constraints/*.sdc),$(M2_TIMING_CASES))

$(M2)/reports/5_3_timing.txt: $(M2_STAMPS)/timing
	$(call m2_run,5_3_extract,EXTRACT_DB=$(abspath $(M2))/5_2_route.odb EXTRACT_SPEF=$(abspath $(M2))/5_2_route.spef \
	  $(OPENROAD) flow/extract.tcl)
	@rm -f $@.part
	@for c in $(M2_TIMING_CASES); do \
	  name=5_3_timing_$${c%/*}_$${c#*/}; \
	  echo "$$name: $(OPENROAD) $(abspath derivative/m2/report.tcl)"; \
	  start=$$(date +%s); \
	  ( $(M2_IN_SRC) MODE=$${c%/*} CORNER=$${c#*/} REPORT_DB=$(abspath $(M2))/5_2_route.odb \
	    REPORT_SPEF=$(abspath $(M2))/5_2_route.spef CHANGED_NETS=$(abspath $(M2))/changed_nets.txt \
	    RELEASED_NETS=$(abspath $(M2))/released_nets.txt $(OPENROAD) $(abspath derivative/m2/report.tcl) ) \
	    > $(M2_LOGS)/$$name.log 2>&1 || { tail -20 $(M2_LOGS)/$$name.log; exit 1; }; \
	  echo "$$name $$(( $$(date +%s) - start )) s" > $(M2_LOGS)/$$name.time; \
	  grep -E '^[a-z]+ [a-z]+(:| setup| hold)' $(M2_LOGS)/$$name.log | tee -a $@.part; \
	done
	@mv $@.part $@

# the final views: the database, DEF and netlists as routed, no fill cell
# added, and the typical extraction
4lane-m2-finish: $(M2)/6_final.odb

$(M2_STAMPS)/finish: $(M2)/5_2_route.odb FORCE
	$(call m2_stamp,$(M2)/5_2_route.odb derivative/m2/finish.tcl $(M2_SRC)/flow/settings.tcl)

$(M2)/6_final.odb: $(M2_STAMPS)/finish
	$(call m2_run,6_final,$(OPENROAD) $(abspath derivative/m2/finish.tcl))

# the DEF streamed by the release's script, then the base's seal ring and
# fill, with the fill of Metal1 to Metal4 redone where the wiring changed
4lane-m2-gds: $(M2)/6_final.gds

$(M2_STAMPS)/gds: $(M2)/6_final.odb FORCE
	$(call m2_stamp,$(M2)/6_final.def $(M2_BASE_GDS) $(M2_SRC)/flow/stream.py derivative/m2/fill.py)

$(M2)/6_final.gds: $(M2_STAMPS)/gds
	$(call m2_run,6_1_stream,klayout -zz -r flow/stream.py -rd in_def=$(abspath $(M2))/6_final.def \
	  -rd out_gds=$(abspath $(M2))/6_1_merged.gds)
	$(call m2_run,6_2_fill,klayout -zz -r $(abspath derivative/m2/fill.py) -rd in_gds=$(abspath $(M2))/6_1_merged.gds \
	  -rd base_gds=$(abspath $(M2_BASE_GDS)) -rd out_gds=$(abspath $@) -rd threads=4)

# the hold check must fail on a copy of the routed DEF with one segment of
# a held net moved by a track, one with a Metal5 wire added to a changed
# net, and one with a cell moved
M2_ROUTE_TESTS := $(M2)/tests/route

4lane-m2-route-test: $(M2)/5_2_route.odb
	@mkdir -p $(M2_ROUTE_TESTS)
	python3 tests/cases/m2_route_faults.py --def $(M2)/5_2_route.def --changed $(M2)/changed_nets.txt \
	  --out $(M2_ROUTE_TESTS)
	@for fault in held:'FAIL hold: 1 held nets changed their wiring' upper:'FAIL hold: net .* is routed on .*Metal5' \
	    cell:'FAIL components of .* differ'; do \
	  name=$${fault%%:*}; log=$(M2_ROUTE_TESTS)/$$name.log; \
	  if python3 derivative/m2/wires.py compare --base $(M2_BASE_DEF) --new $(M2_ROUTE_TESTS)/$$name.def \
	      --changed $(M2)/changed_nets.txt --release $(M2)/released_nets.txt > $$log 2>&1; then \
	    tail -5 $$log; echo "the hold check passed the $$name fault"; exit 1; \
	  elif grep -q "$${fault#*:}" $$log; then \
	    grep '^FAIL' $$log; echo "the hold check failed the $$name fault, as it must"; \
	  else \
	    tail -20 $$log; echo "the hold check failed, but not on the $$name fault"; exit 1; \
	  fi; \
	done

# the kit's DRC deck, density aside, on a clip of the changed region of
# release 2.4 and on the same clip of release 2.3: every marker of 2.4 must
# be one of 2.3's, since the clip's own edges give the same markers in both
M2_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
M2_DRC_DIR := $(M2)/drc_clip

.PHONY: 4lane-m2-drc-clip 4lane-m2-drc-clip-test

# runs the deck on one clip; the deck's status counts every marker, so its
# report is read instead
define m2_clip_drc
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(M2_DRC_DECK) --path=$(M2_DRC_DIR)/$(1)_clip.gds --topcell=clip --run_dir=$(M2_DRC_DIR)/$(1) \
	  --no_density --mp=4 > $(M2_LOGS)/6_3_drc_clip_$(1).log 2>&1; \
	echo "6_3_drc_clip_$(1) $$(( $$(date +%s) - start )) s" | tee $(M2_LOGS)/6_3_drc_clip_$(1).time
endef

4lane-m2-drc-clip: $(M2)/6_final.gds
	@rm -rf $(M2_DRC_DIR) && mkdir -p $(M2_DRC_DIR) $(M2_LOGS)
	klayout -zz -r derivative/m2/clip.py -rd base_gds=$(M2_BASE_GDS) -rd new_gds=$(M2)/6_final.gds \
	  -rd base_clip=$(M2_DRC_DIR)/base_clip.gds -rd new_clip=$(M2_DRC_DIR)/new_clip.gds
	$(call m2_clip_drc,base)
	$(call m2_clip_drc,new)
	python3 derivative/m2/drc_diff.py --base $(M2_DRC_DIR)/base/base_clip_clip_full.lyrdb \
	  --new $(M2_DRC_DIR)/new/new_clip_clip_full.lyrdb | tee $(M2_LOGS)/6_3_drc_clip.log

# the comparison must fail on the new clip with a Metal2 square 0.1 um
# beside the new wiring
4lane-m2-drc-clip-test: 4lane-m2-drc-clip
	klayout -zz -r derivative/m2/clip.py -rd base_gds=$(M2_BASE_GDS) -rd new_gds=$(M2)/6_final.gds -rd fault=1 \
	  -rd base_clip=$(M2_DRC_DIR)/fault_base_clip.gds -rd new_clip=$(M2_DRC_DIR)/fault_clip.gds
	$(call m2_clip_drc,fault)
	@log=$(M2_LOGS)/6_3_drc_clip_test.log; \
	if python3 derivative/m2/drc_diff.py --base $(M2_DRC_DIR)/base/base_clip_clip_full.lyrdb \
	    --new $(M2_DRC_DIR)/fault/fault_clip_clip_full.lyrdb > $$log 2>&1; then \
	  cat $$log; echo "the clip DRC passed a Metal2 square beside the new wiring"; exit 1; \
	elif grep -q '^FAIL drc_clip: [0-9]* markers only in the new clip: .*M2\.b' $$log; then \
	  grep '^FAIL' $$log; echo "the clip DRC failed the Metal2 square, as it must"; \
	else \
	  cat $$log; echo "the clip DRC failed, but not on Metal2 spacing"; exit 1; \
	fi
