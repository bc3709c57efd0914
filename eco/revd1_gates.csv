# Gates of the revision D1 fix, each made from an unused spare of revision D
# group: gates of one group come from one spare cluster, the one nearest to the cells that they join
# inputs: PIN=NET, where NET is a net of revision D or the output of an earlier gate of this table
# output: PIN=NET, a new net
# moved: INSTANCE/PIN that leave their net for the new output net
# Names follow revision D's netlist. When synthesis renumbers its nets, scripts/net_match.py finds each one again
# by its values under random register states.
group,gate,kind,inputs,output,moved,reason
loader,overload_clear,or2,A=eco_net_42 B=u_loader._0018_,X=d1_overload_clear,eco_39/A2 eco_47/A2 eco_53/A2 eco_57/A2 eco_61/A2 eco_67/A2 eco_71/A2 eco_75/A2,channel flags clear at a CLEAR bit 1 clear (eco_net_42) or at a start (u_loader._0018_ feeds ctl_start's D)
loader,overload_keep_n,nor2,A=u_loader._0245_ B=u_loader._0018_,Y=d1_overload_keep_n,,u_loader._0245_ is low while STATUS.overload holds (the old clear included); with a start it rises
loader,overload_keep,inv,A=d1_overload_keep_n,Y=d1_overload_keep,u_loader._0474_/A,hold term of STATUS.overload with the start added
ring,revision_address_n,nand3,A=u_ring._0045_ B=u_ring._0029_ C=u_ring._0047_,Y=d1_revision_address_n,,address bits 1 and 0 are 1 (u_ring._0045_) and bits 7 to 4 are 0 (u_ring._0029_) outside a write frame (u_ring._0047_ is frame_write's Q_N)
ring,revision_select,nor3,A=d1_revision_address_n B=eco_net_102 C=u_ring._0041_,Y=d1_revision_select,,a read of REVISION: bit 2 is 1 and bit 3 is 0 (eco_net_102 is low) at the register byte of a read (u_ring._0041_ is low)
ring,revision_select_n,inv,A=d1_revision_select,Y=d1_revision_select_n,,
ring,revision_bit0,and2,A=eco_net_80 B=d1_revision_select_n,X=d1_revision_bit0,u_ring.ring_out_data[0]$_DFF_PP0_/D,REVISION bit 0 reads 0
ring,revision_bit1,or2,A=eco_net_129 B=d1_revision_select,X=d1_revision_bit1,u_ring.ring_out_data[1]$_DFF_PP0_/D,REVISION bit 1 reads 1
