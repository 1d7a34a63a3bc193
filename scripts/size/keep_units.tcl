# UNITS KEPT WHOLE
# Each unit stays a module of its own through synthesis, so that its cells can be counted. The merge
# choices are kept whole by the RTL already, as in the flow's flat synthesis.
setattr -mod -set keep_hierarchy 1 \
    aer_column_arbiter* aer_merge_tree* aer_merge_node* aer_merge_stage* aer_merge_root* \
    aer_bank_router* aer_bank_channel* aer_readout* aer_formatter* \
    aer_registers* aer_reg_if* aer_frame_control* aer_reset_sync*
