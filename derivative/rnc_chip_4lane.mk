# the four-lane derivative: the release sources with the revision 2 patch,
# the derivative's own patch and its own flow scripts, in a copy that
# carries its own Makefile
D4 := build/rnc_chip_4lane
D4_SRC := $(D4)/src
D4_STAMPS := $(D4)/stamps
D4_COPY := rtl tb model flow scripts tests constraints design.json Makefile

.PHONY: 4lane-src 4lane-cases 4lane-cases-check 4lane-pad-table-check 4lane-picture

4lane-src: $(D4)/src.done

$(D4_STAMPS)/src: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/rev2.patch derivative/rnc_chip_4lane.patch $$(find derivative/flow $(D4_COPY) -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the new copy takes the place of the old one by renames, and old copies
# are kept beside it, so that a flow running in one keeps its files and its
# build folder one level up
$(D4)/src.done: $(D4_STAMPS)/src
	rm -rf $(D4)/src.next $@
	mkdir -p $(D4)/src.next
	cp -r $(D4_COPY) $(D4)/src.next/
	patch -p1 --no-backup-if-mismatch -s -d $(D4)/src.next < eco/rev2.patch
	patch -p1 --no-backup-if-mismatch -s -d $(D4)/src.next < derivative/rnc_chip_4lane.patch
	cp derivative/flow/* $(D4)/src.next/flow/
	if [ -d $(D4_SRC) ]; then mv $(D4_SRC) $(D4)/src.$$(date +%s%N); fi
	mv $(D4)/src.next $(D4_SRC)
	touch $@

# the derivative's vectors come from its own model
4lane-cases: $(D4)/src.done
	python3 $(D4_SRC)/model/gen_cases.py --out tests/cases/4lane

4lane-cases-check: $(D4)/src.done
	@rm -rf $(D4)/cases
	python3 $(D4_SRC)/model/gen_cases.py --out $(D4)/cases
	@diff -r -x README.rst tests/cases/4lane $(D4)/cases || { echo "tests/cases/4lane is out of date, run make 4lane-cases"; exit 1; }

# the derivative keeps the lead table, so its pad list, generated from its
# own top module, pad ring and mode constraints, must equal the release's
4lane-pad-table-check: $(D4)/src.done
	tclsh $(D4_SRC)/scripts/pad_table.tcl $(D4)/pad_list.rst
	@diff -u doc/pad_list.rst $(D4)/pad_list.rst || { echo "the derivative's pad list differs from doc/pad_list.rst"; exit 1; }

# the layout picture of the derivative, its lane bands over the widened
# columns
4lane-picture: $(D4)/src.done $(D4)/6_final.odb
	klayout -zz -r $(D4_SRC)/scripts/chip_picture.py -rd def=$(D4)/6_final.def -rd png=runs/4lane_chip.png

# any target of the copy's Makefile, such as make 4lane-place or
# make 4lane-check-floorplan, runs there on build/rnc_chip_4lane
4lane-%: $(D4)/src.done
	$(MAKE) -C $(D4_SRC) $*

# revision 2.2, made in metal on this database
include derivative/m2/rnc_chip_4lane_m2.mk
