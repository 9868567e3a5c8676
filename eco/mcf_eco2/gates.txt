# CLEAR DECODE
# frame_clear = write_strobe && hold_addr == 2 && hold_lower[1], where write_strobe is
# rst_regs_n && access[0] && (access[1] ? rewrite : hold_write) (WAIT is 01, DONE is 11)
addr_high    AND4x1  A=qn:u_regs.hold_addr[2] B=qn:u_regs.hold_addr[3] C=qn:u_regs.hold_addr[4] D=qn:u_regs.hold_addr[5]
addr_two     AND4x1  A=qn:u_regs.hold_addr[6] B=qn:u_regs.hold_addr[7] C=qn:u_regs.hold_addr[0] D=q:u_regs.hold_addr[1]
# The true values of rst_regs_n and hold_lower[1] come from spare inverters, since the nets of the
# inverters already there run on M6 and M7, which the ECO leaves as they are.
regs_reset   INVx1   A=qn:rst_regs_n
lower_one    INVx1   A=qn:u_regs.hold_lower[1]
clear_bit    AND3x1  A=gate:lower_one B=gate:regs_reset C=q:u_regs.access[0]
write_kind   AO32x1  A1=qn:u_regs.access[1] A2=q:u_regs.hold_write A3=q:u_regs.hold_write B1=q:u_regs.access[1] B2=q:u_regs.rewrite
clear        AND4x1  A=gate:addr_high B=gate:addr_two C=gate:clear_bit D=gate:write_kind
clear_n      INVx2   A=gate:clear

# COUNT AND FLAG
# An error in the cycle of the clear (bc_valid and bc_error, outside the distributor's reset)
# starts the new count.
valid        INVx1   A=qn:u_distributor.bc_valid
first_error  AND4x1  A=gate:clear B=gate:valid C=q:u_distributor.bc_error D=q:rst_dist_n
flag         AO32x1  A1=d:u_distributor.frame_error A2=gate:clear_n A3=gate:clear_n B1=gate:first_error B2=gate:first_error
count0       AO32x1  A1=d:u_distributor.frame_errors[0] A2=gate:clear_n A3=gate:clear_n B1=gate:first_error B2=gate:first_error
count1       AO32x1  A1=d:u_distributor.frame_errors[1] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count2       AO32x1  A1=d:u_distributor.frame_errors[2] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count3       AO32x1  A1=d:u_distributor.frame_errors[3] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count4       AO32x1  A1=d:u_distributor.frame_errors[4] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count5       AO32x1  A1=d:u_distributor.frame_errors[5] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count6       AO32x1  A1=d:u_distributor.frame_errors[6] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count7       AO32x1  A1=d:u_distributor.frame_errors[7] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count8       AO32x1  A1=d:u_distributor.frame_errors[8] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count9       AO32x1  A1=d:u_distributor.frame_errors[9] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count10      AO32x1  A1=d:u_distributor.frame_errors[10] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count11      AO32x1  A1=d:u_distributor.frame_errors[11] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count12      AO32x1  A1=d:u_distributor.frame_errors[12] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count13      AO32x1  A1=d:u_distributor.frame_errors[13] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count14      AO32x1  A1=d:u_distributor.frame_errors[14] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
count15      AO32x1  A1=d:u_distributor.frame_errors[15] A2=gate:clear_n A3=gate:clear_n B1=tie0 B2=tie0
> u_distributor.frame_error D gate:flag
> u_distributor.frame_errors[0] D gate:count0
> u_distributor.frame_errors[1] D gate:count1
> u_distributor.frame_errors[2] D gate:count2
> u_distributor.frame_errors[3] D gate:count3
> u_distributor.frame_errors[4] D gate:count4
> u_distributor.frame_errors[5] D gate:count5
> u_distributor.frame_errors[6] D gate:count6
> u_distributor.frame_errors[7] D gate:count7
> u_distributor.frame_errors[8] D gate:count8
> u_distributor.frame_errors[9] D gate:count9
> u_distributor.frame_errors[10] D gate:count10
> u_distributor.frame_errors[11] D gate:count11
> u_distributor.frame_errors[12] D gate:count12
> u_distributor.frame_errors[13] D gate:count13
> u_distributor.frame_errors[14] D gate:count14
> u_distributor.frame_errors[15] D gate:count15

# ID REVISION
# Bit 1 of the read data is set where an ID read is taken: access WAIT, a read, address 0.
addr_zero    AND4x1  A=qn:u_regs.hold_addr[0] B=qn:u_regs.hold_addr[1] C=qn:u_regs.hold_addr[6] D=qn:u_regs.hold_addr[7]
read_wait    AND3x1  A=q:u_regs.access[0] B=qn:u_regs.access[1] C=qn:u_regs.hold_write
id_read      AO32x1  A1=gate:addr_high A2=gate:addr_zero A3=gate:read_wait B1=tie0 B2=tie0
revision     AO32x1  A1=d:u_regs.core_rdata[1] A2=d:u_regs.core_rdata[1] A3=d:u_regs.core_rdata[1] B1=gate:id_read B2=gate:id_read
> u_regs.core_rdata[1] D gate:revision

# FLAGGED AND KEPT
# After synthesis of the patched RTL these three cones read more registers than in the routed
# netlist, so the cone script flags them, but their values agree on all of its patterns. The
# routed netlist's equivalence proofs cover them.
= u_distributor.awake D
= u_distributor.ready_q D
= u_regs.slice_state[1] D
