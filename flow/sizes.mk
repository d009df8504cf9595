# outline of both levels, in microns; every size is a multiple of 0.048 um so that mirrored
# copies of the partition keep their pins on the top's tracks

# partition: 3984 sites by 616 rows inside a 1.08 um margin, so that the synthesized cells
# (12,748 um2) and the macros (9,691 um2) fill 63% of the core, the plan's starting utilization
PATH_MARGIN := 1.08
PATH_CORE_WIDTH := 215.136
PATH_CORE_HEIGHT := 166.32
PATH_WIDTH := $(shell echo "$(PATH_CORE_WIDTH) + 2 * $(PATH_MARGIN)" | bc)
PATH_HEIGHT := $(shell echo "$(PATH_CORE_HEIGHT) + 2 * $(PATH_MARGIN)" | bc)

# top: partitions in two rows and two columns, the spine between the columns, channels
# between the rows and along the west edge
# (the spine is set by its three macro columns and the two logic strips that their pins face;
# 0.432 um more in each direction leaves room for the rows' snapping to their sites)
TOP_MARGIN := 1.08
TOP_CHANNEL := 12.0
TOP_SPINE := 100.032
TOP_WIDTH := $(shell echo "$(TOP_CHANNEL) + 2 * $(PATH_WIDTH) + $(TOP_SPINE) + $(TOP_MARGIN) + 0.432" | bc)
TOP_HEIGHT := $(shell echo "2 * $(PATH_HEIGHT) + $(TOP_CHANNEL) + 2 * $(TOP_MARGIN) + 0.432" | bc)
