# Port and repair buffers are added with their supply pins open, and the flow itself joins them
# only in its final report, so the placed database is joined here.
global_connect
