# ============================================================================
# near_overflow.eco   NONFINITE bit 2 mapped onto the top's spares
# ============================================================================

# Rows: spare INSTANCE KIND FUNCTION, tap NET CARRIES, connect INSTANCE PIN
# NET (a spare's pin, its tie connection removed), move INSTANCE PIN FROM TO
# (a base cell's pin moved to another net), clock INSTANCE NET REASON.
# Nets named eco_* are new. Instance and net names are the netlist's,
# unescaped. Every tapped net is one whose base wiring stays on M1 to M4,
# so that the wiring above M4 changes only where the one long leg below
# needs it.

# ----------------------------------------------------------------------------
# Large words of a result beat, by the result_data, result_control and
# drain_collect groups
# ----------------------------------------------------------------------------

# A word is large when exponent bits 30:27 are all ones. Each word is read
# from the flops' inverted outputs, because several true outputs run on M5.
# Words 0 and 2 take an OR4 each; words 1 and 3 take NOR2 pairs, because
# the drain_collect OR4, the next one free, lies 30 um from word 3's flops
# and its wires broke the 90 ps slew limit.
spare    spare_result_data_or41          or4       word 0 not large
spare    spare_result_data_nor21         nor2      word 1 bits 28:27 both ones
spare    spare_result_data_nor22         nor2      word 1 bits 30:29 both ones
spare    spare_result_control_or41       or4       word 2 not large
spare    spare_result_data_nor23         nor2      word 3 bits 29:28 both ones
spare    spare_result_control_nor21      nor2      word 3 bits 30 and 27 both ones
spare    spare_result_data_aoi221        aoi22     neither word 1 nor word 3 large
spare    spare_result_control_nand31     nand3     some word large
spare    spare_result_data_nand31        nand3     large beat transferred, low active
tap      _00167_      res_data[27], inverted
tap      _00168_      res_data[28], inverted
tap      _00169_      res_data[29], inverted
tap      _00170_      res_data[30], inverted
tap      _00199_      res_data[59], inverted
tap      _00200_      res_data[60], inverted
tap      _00201_      res_data[61], inverted
tap      _00202_      res_data[62], inverted
tap      _00231_      res_data[91], inverted
tap      _00232_      res_data[92], inverted
tap      _00233_      res_data[93], inverted
tap      _00234_      res_data[94], inverted
tap      _00263_      res_data[123], inverted
tap      _00264_      res_data[124], inverted
tap      _00265_      res_data[125], inverted
tap      _00266_      res_data[126], inverted
tap      net1311      res_valid
tap      net2979      res_ready, behind its input buffer

connect  spare_result_data_or41          A    _00167_
connect  spare_result_data_or41          B    _00168_
connect  spare_result_data_or41          C    _00169_
connect  spare_result_data_or41          D    _00170_
connect  spare_result_data_or41          Y    eco_small_word0
connect  spare_result_data_nor21         A    _00199_
connect  spare_result_data_nor21         B    _00200_
connect  spare_result_data_nor21         Y    eco_large_word1_low
connect  spare_result_data_nor22         A    _00201_
connect  spare_result_data_nor22         B    _00202_
connect  spare_result_data_nor22         Y    eco_large_word1_high
connect  spare_result_control_or41       A    _00231_
connect  spare_result_control_or41       B    _00232_
connect  spare_result_control_or41       C    _00233_
connect  spare_result_control_or41       D    _00234_
connect  spare_result_control_or41       Y    eco_small_word2
connect  spare_result_data_nor23         A    _00264_
connect  spare_result_data_nor23         B    _00265_
connect  spare_result_data_nor23         Y    eco_large_word3_middle
connect  spare_result_control_nor21      A    _00263_
connect  spare_result_control_nor21      B    _00266_
connect  spare_result_control_nor21      Y    eco_large_word3_outer
connect  spare_result_data_aoi221        A1   eco_large_word1_low
connect  spare_result_data_aoi221        A2   eco_large_word1_high
connect  spare_result_data_aoi221        B1   eco_large_word3_middle
connect  spare_result_data_aoi221        B2   eco_large_word3_outer
connect  spare_result_data_aoi221        Y    eco_small_words13
connect  spare_result_control_nand31     A    eco_small_word0
connect  spare_result_control_nand31     B    eco_small_word2
connect  spare_result_control_nand31     C    eco_small_words13
connect  spare_result_control_nand31     Y    eco_large_any
connect  spare_result_data_nand31        A    net1311
connect  spare_result_data_nand31        B    net2979
connect  spare_result_data_nand31        C    eco_large_any
connect  spare_result_data_nand31        Y    eco_large_set_n0

# ----------------------------------------------------------------------------
# Route to the ring node
# ----------------------------------------------------------------------------

# The set travels low active from the south band through the west band,
# repeated by the buffers of result_data, grid01, grid00, grid03 and
# row_skew, about 73, 80, 66 and 102 um apart, 34 um short of the flag.
# No spare lies between grid03 and row_skew, beside the activation SRAMs,
# so that leg alone may use M5 to M7. Its 102 um gave 114 ps of slew at the
# far buffer on M3 and 100 ps on M5, against the 90 ps limit, and 85 ps on
# M7.
spare    spare_result_data_buffer1       buffer    repeater of the set
spare    spare_grid01_buffer1            buffer    repeater of the set
spare    spare_grid00_buffer1            buffer    repeater of the set
spare    spare_grid03_buffer1            buffer    repeater of the set
spare    spare_row_skew_buffer1          buffer    repeater of the set

connect  spare_result_data_buffer1       A    eco_large_set_n0
connect  spare_result_data_buffer1       Y    eco_large_set_n1
connect  spare_grid01_buffer1            A    eco_large_set_n1
connect  spare_grid01_buffer1            Y    eco_large_set_n2
connect  spare_grid00_buffer1            A    eco_large_set_n2
connect  spare_grid00_buffer1            Y    eco_large_set_n3
connect  spare_grid03_buffer1            A    eco_large_set_n3
connect  spare_grid03_buffer1            Y    eco_large_set_n4
connect  spare_row_skew_buffer1          A    eco_large_set_n4
connect  spare_row_skew_buffer1          Y    eco_large_set_n

# ----------------------------------------------------------------------------
# Flag register, its clear and its read, by the ring_node_core group
# ----------------------------------------------------------------------------

spare    spare_ring_node_core_flop1      flop      NONFINITE bit 2, large
spare    spare_ring_node_core_inverter1  inverter  set of bit 2
spare    spare_ring_node_core_nor31      nor3      write of NONFINITE
spare    spare_ring_node_core_nor21      nor2      data bit 2 at index 4
spare    spare_ring_node_core_aoi212     aoi21     flag held and not cleared
spare    spare_ring_node_core_mux21      mux2      next state under the core reset
spare    spare_ring_node_core_nand31     nand3     read of index 4 to 7, low active
spare    spare_ring_node_core_oai211     oai21     read data bit 2 into core_read_hold

tap      _04410_      command not a running write, low active
tap      _04226_      command_index[1]
tap      _04227_      command_index[0]
tap      _00086_      command_index[2], inverted
tap      _00118_      command_data[2], inverted
tap      net1797      core reset, low active, buffered
tap      _04222_      core side running
tap      _04228_      command_index[2]
tap      _08183_      command_valid
tap      _04245_      read data bit 2 of the other registers, inverted
tap      net2211      scan enable, buffered
tap      _00117_      scan hop from command_data[1] to command_data[0]

# Leaf 14 and leaf 17 both reach within 4 um of the flop and are ungated,
# as a sticky flag that takes a set or a clear in any cycle needs. Leaf 14
# is taken because its wiring stays on M1 to M3, where leaf 17 reaches M5.
clock    spare_ring_node_core_flop1      clknet_leaf_14_clk_branch_core_net    ungated leaf, below M4

connect  spare_ring_node_core_inverter1  A    eco_large_set_n
connect  spare_ring_node_core_inverter1  Y    eco_large_set
connect  spare_ring_node_core_nor31      A    _04410_
connect  spare_ring_node_core_nor31      B    _04226_
connect  spare_ring_node_core_nor31      C    _04227_
connect  spare_ring_node_core_nor31      Y    eco_nonfinite_write
connect  spare_ring_node_core_nor21      A    _00086_
connect  spare_ring_node_core_nor21      B    _00118_
connect  spare_ring_node_core_nor21      Y    eco_large_data
connect  spare_ring_node_core_aoi212     A1   eco_nonfinite_write
connect  spare_ring_node_core_aoi212     A2   eco_large_data
connect  spare_ring_node_core_aoi212     B    eco_large_flag_n
connect  spare_ring_node_core_aoi212     Y    eco_large_kept
connect  spare_ring_node_core_mux21      A1   net1797
connect  spare_ring_node_core_mux21      A2   eco_large_set
connect  spare_ring_node_core_mux21      B1   net1797
connect  spare_ring_node_core_mux21      B2   eco_large_kept
connect  spare_ring_node_core_mux21      Y    eco_large_d
connect  spare_ring_node_core_flop1      CLK  clknet_leaf_14_clk_branch_core_net
connect  spare_ring_node_core_flop1      D    eco_large_d
connect  spare_ring_node_core_flop1      SE   net2211
connect  spare_ring_node_core_flop1      SI   _00117_
connect  spare_ring_node_core_flop1      QN   eco_large_flag_n
connect  spare_ring_node_core_nand31     A    _04222_
connect  spare_ring_node_core_nand31     B    _04228_
connect  spare_ring_node_core_nand31     C    _08183_
connect  spare_ring_node_core_nand31     Y    eco_read_index4_n
connect  spare_ring_node_core_oai211     A1   eco_read_index4_n
connect  spare_ring_node_core_oai211     A2   eco_large_flag_n
connect  spare_ring_node_core_oai211     B    _04245_
connect  spare_ring_node_core_oai211     Y    eco_read_hold2_next

# The base's inverter into core_read_hold[2] is left driving nothing, and
# the spare flop joins the chain between command_data[1] and command_data[0].
move     u_ring_node.core_read_hold[2]$_DFFE_PP_    D    _04246_    eco_read_hold2_next
move     u_ring_node.command_data[0]$_DFFE_PP_      SI   _00117_    eco_large_flag_n

# ----------------------------------------------------------------------------
# REVISION 0x03
# ----------------------------------------------------------------------------

# Bit 0 of a ring read answers 1 at address 0 (ID 0x4D) and now at address
# 1 too. The gate that forms it drops address bit 0 from its ID term, in
# metal alone: its two pins on the ID decode move to the decode's own
# inputs other than address bit 0. The other bits keep the ID decode.
tap      _04150_      packet_header[0]
tap      _04135_      packet_address[1]

move     _09310_      A2   _04151_    _04150_
move     _09310_      A3   _04151_    _04135_
