# READ-AND-CLEAR ON SPARES
# The new and changed cones of release 1.2, written as spare gates and
# rewired pins on the nets of the 1.1 layout. Names of new nets are the
# patch's own; the others are nets of the 1.1 database. The script picks
# which spare takes each role, nearest to the cells that the role joins,
# within the cluster that the role names if it names one.
#
#   eco_net6            acc_addr[15:10] all zero
#   eco_net8            acc_addr[9:6] all zero
#   eco_net13           acc_addr[9:6] zero, acc_addr[3:2] = 2'b10
#   eco_net14           not eco_net13
#   eco_net15           acc_addr[5]
#   eco_net10           acc_addr[4]
#   eco_net12           acc_addr[3]
#   _1371_              not acc_addr[2] (its flop's QN)
#   eco_net39           acc_wdata[0]
#   _0216_              not acc_wdata[1] (its flop's QN)
#   u_reg_port._0038_   acc_write
#   _1386_              not acc_write (its flop's QN)
#   _1388_              not core_request (its synchronizer's QN)
#   net939              core_ack
#   _1446_              not (acc_valid and not acc_write), the inverse read data load enable
#   eco_net38           acc_valid and acc_write
#   eco_net2            core reset asserted (the inverse of core_rst_sync_n)
#   eco_net316          next value of core_rdata[1]
#
# The clear's own gates stay its drivers: u_clip_count.eco__138_, an AND4,
# took acc_addr[5:4] with acc_wdata[0], acc_addr[15:10], eco_net13 and
# acc_valid with acc_write, and eco__137_, an AND3 ahead of it, folded
# acc_wdata[0] into acc_addr[5:4]. The AND4 now takes acc_addr[5:4],
# acc_addr[15:10], acc_valid and clear_low, the rest of either the write
# (word 14, bit 0) or the read with READ_CLEAR (word 13), so the read term
# adds no gate on the count's carry chain.

# READ_CLEAR register
# The register's QN and the inverter on the clear's path have only loads in
# c01; the copy drives the readback.
spare_flop read_clear_register {D read_clear_next} read_clear_n c01
spare_gate read_clear INVx2 {A read_clear_n} read_clear c01
spare_gate read_clear_copy INVx2 {A read_clear_n} read_clear_copy c01

# Count clear
spare_gate valid NOR2x1 {A _1388_ B net939} valid c03
spare_gate count_low NOR2x1 {A eco_net12 B _1371_} count_low c01
spare_gate count_low_high AOI21x1 {A1 eco_net8 A2 count_low} count_low_high_n c01
spare_gate read_set NAND2x1 {A _1386_ B read_clear} read_set_n c01
spare_gate write_word NAND2x1 {A eco_net13 B eco_net39} write_word_n c01
spare_gate clear_low OAI22x1 {A1 write_word_n A2 _1386_ B1 count_low_high_n B2 read_set_n} clear_low c01
rewire u_clip_count.eco__137_ C eco_net15
rewire u_clip_count.eco__138_ C valid
rewire u_clip_count.eco__138_ D eco_net40
rewire u_clip_count.eco__138_ A clear_low

# word == CLIP_CONTROL, and its write; eco_net40 is now acc_addr[5:4]
spare_gate control_high NAND2x1 {A eco_net40 B eco_net6} control_high_n
spare_gate control_word NOR2x1 {A control_high_n B eco_net14} control_word
spare_gate control_write_n NAND2x1 {A control_word B eco_net38} control_write_n
spare_gate control_write INVx2 {A control_write_n} control_write

# Next READ_CLEAR: bit 1 on a CLIP_CONTROL write, held otherwise, 0 in reset
spare_gate read_clear_hold AO22x1 {A1 control_write A2 _0216_ B1 control_write_n B2 read_clear_n} read_clear_next_n c01
spare_gate read_clear_reset NOR2x1 {A eco_net2 B read_clear_next_n} read_clear_next c01

# Read data bit 1: READ_CLEAR on a CLIP_CONTROL read
spare_gate control_read NAND2x1 {A control_word B read_clear_copy} control_read_n
spare_gate readback NOR2x1 {A control_read_n B _1446_} readback
spare_gate read_bit_n NOR2x1 {A eco_net316 B readback} read_bit_n
spare_gate read_bit INVx2 {A read_bit_n} read_bit
move_loads eco_net316 read_bit
