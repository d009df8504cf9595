# outline of both levels, in microns; every size is a multiple of 0.048 um so that mirrored
# copies of the partition keep their pins on the top's tracks

# partition: 3744 sites by 576 rows inside a 1.08 um margin
PATH_MARGIN := 1.08
PATH_CORE_WIDTH := 202.176
PATH_CORE_HEIGHT := 155.52
PATH_WIDTH := $(shell echo "$(PATH_CORE_WIDTH) + 2 * $(PATH_MARGIN)" | bc)
PATH_HEIGHT := $(shell echo "$(PATH_CORE_HEIGHT) + 2 * $(PATH_MARGIN)" | bc)

# top: partitions in two rows and two columns, the spine between the columns, channels
# between the rows and along the west edge
TOP_MARGIN := 0.864
TOP_CHANNEL := 12.0
TOP_SPINE := 100.032
TOP_WIDTH := $(shell echo "$(TOP_CHANNEL) + 2 * $(PATH_WIDTH) + $(TOP_SPINE) + $(TOP_MARGIN)" | bc)
TOP_HEIGHT := $(shell echo "2 * $(PATH_HEIGHT) + $(TOP_CHANNEL) + 2 * $(TOP_MARGIN)" | bc)
