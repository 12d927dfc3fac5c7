# Clock gates are not copied, so that the netlist keeps the gates of the RTL, and the skew limit
# bounds what the tree builder may spend on timing.
clock_tree_synthesis -no_gate_clones -max_skew 45 \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL
