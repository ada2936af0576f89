# The top's own modules; depth_slice comes in through its views.
TOP_MODULES = depth_merge quad_ingress quad_router pass_reorder reload_fanout \
  writeback_collect reset_sync reset_pipeline clock_gate
