# revision 2.2: the metal-only fix on the release 2.3 database, built in
# build/rnc_chip_4lane_m2
include $(wildcard derivative/m2/src.mk derivative/m2/eco.mk derivative/m2/layout.mk derivative/m2/masks.mk derivative/m2/checks.mk)

.PHONY: 4lane-m2-picture

# the whole chip with the used spares in magenta, and beside it a zoom on
# them and the routed nets
4lane-m2-picture: $(M2)/6_final.odb
	klayout -zz -r derivative/m2/picture.py -rd def=$(M2)/6_final.def -rd changed=$(M2)/changed_nets.txt \
	  -rd released=$(M2)/released_nets.txt -rd spares=derivative/m2/spares_used.txt -rd png=runs/4lane_m2_chip.png
