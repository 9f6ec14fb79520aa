# LANE COUNT
# SFU_LANES = 4 builds the four-lane derivative leucite_sfu_x4 from its own design file into build/x4.
# Unset or 2, every name, folder and setting is the two-lane block's.
SFU_LANES ?= 2
BUILD_DIR = build
LAYOUT_PICTURE = doc/layout.png
PLACEMENT_PICTURE = doc/placement.png

# The derivative's names are plain assignments: a two-lane make that calls
# it exports its own NETLIST, LAYOUT_DIR and SFU_GRADE, which would win
# over a conditional one.
ifeq ($(SFU_LANES),4)
export SFU_LANES
BUILD_DIR = build/x4
LAYOUT_PICTURE = doc/x4_layout.png
PLACEMENT_PICTURE = doc/x4_placement.png
SYNTH_TOP = leucite_sfu_x4
DESIGN_FILE = designs/leucite_sfu_x4.json
SYNTH_DIR = build/x4/synth
SYNTH_FILE_LIST = build/x4/synth/files.f
NETLIST = build/x4/synth/leucite_sfu_x4.v
LAYOUT_DIR = build/x4/layout
SIGNOFF_CONFIG = signoff/leucite_sfu_x4.toml
VIEWS_DIR = build/x4/views
VIEWS_TARGET = views/x4-1.1
PIN_ORDER_CSV = views/x4-1.1/pin_order.csv
OWN_CHECKS_DIR = build/x4/own_checks
RTL_FILE_LIST = build/x4/synth/files.f
# The ID is 0x5F30 + LANES. The shared synchronizers hold seven bits and
# each lane adds its map request and two handshake bits, 7 + 3 x 4 = 19
# pairs, and the two reset synchronizers add two pairs each.
SPARE_ID_VALUE = 0x5F34
REHEARSAL_CONFIG = signoff/leucite_sfu_x4_rehearsal.toml
REHEARSAL_SIGNOFF_DIR = build/signoff/leucite_sfu_x4_rehearsal
SYNC_PAIRS = 23
# The derivative is built and signed off at the specification's grade alone.
export SFU_GRADE = 117.5
else ifneq ($(SFU_LANES),2)
$(error SFU_LANES must be 2 or 4, not '$(SFU_LANES)')
endif
