# Flow settings of the checker's small engine case
export DESIGN_NAME        = sbt_engine
export MAX_ROUTING_LAYER  = M7
