# Flow settings with a routing layer above the partition's limit
export DESIGN_NAME       = sge_engine
export PLATFORM          = asap7
export MAX_ROUTING_LAYER = M7
