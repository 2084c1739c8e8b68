# relayout_slice: clock tree
include $(REPO)/flow/clock_tree.mk

# Timing margins
# The third pass's routed slice read setup -18.7 ps (u_xbar stage_choice into
# u_dst_buf write_data) and hold -2.3 ps at FF into an SRAM's wdata_in, with
# repair at global routing working to 0 and 8 ps. Repair now keeps 20 ps of
# setup and 15 ps of hold in hand against the change from the estimates to
# the extracted wires.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
