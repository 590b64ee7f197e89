# mirano-mce

mirano-mce is the multiscale contrast enhancement engine of an infrared
surveillance and driver-vision processor: one flat ASAP7 block (top module
`mce_top`) of about 50,000 standard cells and ten SRAM macros, timed on one
clock, `clk_core`, at 943 ps (1.06 GHz). Each frame of 14-bit pixels arrives
twice on a 64-bit AXI4-Stream. Pass one builds 8x8 tile histograms of a
three-level Laplacian pyramid, a sweep turns them into clipped, equalized
mappings, and pass two maps every band through the bilinear blend of the
neighbouring tile mappings and rebuilds the frame, which leaves on a second
stream.

The design is not signed off. The status table below names what is closed and
what is open.
