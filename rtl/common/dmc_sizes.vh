// Sizes shared by the top and the channel partition.
`ifndef DMC_SIZES_VH
`define DMC_SIZES_VH
`ifndef DMC_WRITE_QUEUE_DEPTH
`define DMC_WRITE_QUEUE_DEPTH 16
`endif
`ifndef DMC_READ_QUEUE_DEPTH
`define DMC_READ_QUEUE_DEPTH 32
`endif
`endif
