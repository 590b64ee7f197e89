# clamp flag of release 1.2 on the spares of layout S7
# cell LABEL KIND GROUP PIN=NET ...: a spare of the kind, taken from the cluster chosen for the group
# move PIN NET: a load pin of the layout moved onto a net of the change
# a net written new:NAME is made by the change as eco_clamp_NAME, any other net must exist in the layout
# flops keep the clock they have on the tree, and their scan pins go to the nearest chain

# frame set of the reconstruct, which synthesis removed from release 1.1 as unread
# next = rst ? 0 : start ? start_set : frame_set, from recon's start (_0850_), ~start_set and ~start
cell frame_set_reg  SDFHx1_ASAP7_75t_R  frame_set  D=new:frame_set_next QN=new:frame_set_n
cell frame_set_mux  AO22x1_ASAP7_75t_R  frame_set  A1=_0850_ A2=u_recon._06641_ B1=net1336 B2=new:frame_set_n Y=new:frame_set_hold_n
cell frame_set_rst  NOR2x1_ASAP7_75t_R  frame_set  A=new:frame_set_hold_n B=net5724 Y=new:frame_set_next

# clamped push of each set, and the flags cleared while their set is free
# ~out_push is u_recon._10550_, and u_recon._05530_ is the AND of the inverted out_sum bits 17 to 14, that is ~clamp
cell frame_set_inv  INVx2_ASAP7_75t_R   flags  A=new:frame_set_n Y=new:frame_set
cell clamp_push     NOR2x1_ASAP7_75t_R  flags  A=u_recon._10550_ B=u_recon._05530_ Y=new:clamp_push
cell hit0           NAND2x1_ASAP7_75t_R flags  A=new:clamp_push B=new:frame_set_n Y=new:hit0_n
cell hit1           NAND2x1_ASAP7_75t_R flags  A=new:clamp_push B=new:frame_set Y=new:hit1_n
cell flag0_next     AOI22x1_ASAP7_75t_R flags  A1=new:flag0_n A2=new:hit0_n B1=u_seq._0020_ B2=u_seq._0020_ Y=new:flag0_next
cell flag1_next     AOI22x1_ASAP7_75t_R flags  A1=new:flag1_n A2=new:hit1_n B1=u_seq._0021_ B2=u_seq._0021_ Y=new:flag1_next
cell flag0_reg      SDFHx1_ASAP7_75t_R  flags  D=new:flag0_next QN=new:flag0_n
cell flag1_reg      SDFHx1_ASAP7_75t_R  flags  D=new:flag1_next QN=new:flag1_n

# bit 40 of the beat, the served set's flag in state STATUS_HEAD (3'b011)
# serve_set is u_seq._0465_ and ~serve_set u_egress._0024_, state[2] is u_egress._0208_, state[1:0] == 2'b11 is u_egress._0210_
cell flag_select    AO22x1_ASAP7_75t_R  status  A1=u_seq._0465_ A2=new:flag1_n B1=u_egress._0024_ B2=new:flag0_n Y=new:flag_n
cell head_flag      NOR2x1_ASAP7_75t_R  status  A=u_egress._0208_ B=new:flag_n Y=new:head_flag
cell beat_bit40     AO22x1_ASAP7_75t_R  status  A1=u_egress._0210_ A2=new:head_flag B1=u_egress._0374_ B2=u_egress._0374_ Y=new:beat_bit40

# the beat's bit 40 (u_egress._0374_) fed the skid register and the port register's input gate
move u_egress.skid_data\[40\]$_DFFE_PP_/D  new:beat_bit40
move u_egress._0844_/B2                    new:beat_bit40
