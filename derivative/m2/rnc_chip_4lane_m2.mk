# revision 2.2: the metal-only fix on the release 2.1 database, built in
# build/rnc_chip_4lane_m2
include $(wildcard derivative/m2/src.mk derivative/m2/eco.mk derivative/m2/layout.mk derivative/m2/masks.mk derivative/m2/checks.mk)
