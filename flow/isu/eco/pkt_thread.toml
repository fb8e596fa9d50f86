# PKT_THREAD in STATUS bits 7:6, on the spare cells of release 1.2's routed top
#
# Nets of the routed netlist are named by a pin on them, since gate and net names of
# synthesis carry no meaning. Register outputs are QN, the complement of the value.

net_prefix = "eco_pkt_thread_"

[nets]
dropped0_n = "g_thread[0].u_queue.packet_error$_DFF_PN0_/QN"
dropped1_n = "g_thread[1].u_queue.packet_error$_DFF_PN0_/QN"
dropped2_n = "g_thread[2].u_queue.packet_error$_DFF_PN0_/QN"
dropped3_n = "g_thread[3].u_queue.packet_error$_DFF_PN0_/QN"
pkt_err_n = "u_control.pkt_err$_DFF_PN0_/QN"
# error_clear, the second term of PKT_ERR's next state
error_clear = "_37133_/A2"
# send_ready, the load select of the status holding register
send_ready = "_32981_/B1"
# status_valid, the load select of the ring's status mirror
status_valid = "_32890_/B1"
# not scan_en, the select of the scan multiplexers, in each domain
shift_n = "u_control.pkt_err$_DFF_PN0__scan_mux/A2"
ring_shift_n = "u_control.u_ring.mirror_configured$_DFFE_PN0P__scan_mux/A2"
# message_address == STATUS, and not core_reset, both from the read of STATUS bit 2
status_select = "_32601_/Y"
ring_running = "_32582_/Y"
# complement of the read value of bit 6, and the MBIST_FAIL term of bit 7
read6_n = "_32673_/Y"
read7_fail = "_32682_/Y"

# lowest-numbered dropping thread, near the queues of threads 2 and 3
[[cell]]
name = "dropped0_far"
function = "drives packet_error[0] up to the encoder"
kind = "BUFx4_ASAP7_75t_L"
cluster = "w16"
pins = { A = "dropped0_n", Y = "dropped0_far_n" }

[[cell]]
name = "dropped1_far"
function = "drives packet_error[1] up to the encoder"
kind = "BUFx4_ASAP7_75t_L"
cluster = "w18"
pins = { A = "dropped1_n", Y = "dropped1_far_n" }

[[cell]]
name = "dropped_low"
function = "packet_error[0] | packet_error[1]"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w26"
pins = { A = "dropped0_far_n", B = "dropped1_far_n", Y = "dropped_low" }

[[cell]]
name = "first1"
function = "first_dropped[1]"
kind = "AOI21x1_ASAP7_75t_L"
cluster = "w26"
pins = { A1 = "dropped2_n", A2 = "dropped3_n", B = "dropped_low", Y = "first1" }

[[cell]]
name = "dropped2"
function = "packet_error[2]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w26"
pins = { A = "dropped2_n", Y = "dropped2" }

[[cell]]
name = "odd"
function = "packet_error[1] | !packet_error[2] & packet_error[3]"
kind = "OAI21x1_ASAP7_75t_L"
cluster = "w26"
pins = { A1 = "dropped2", A2 = "dropped3_n", B = "dropped1_far_n", Y = "odd" }

[[cell]]
name = "first0_n"
function = "!first_dropped[0]"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w26"
pins = { A = "dropped0_far_n", B = "odd", Y = "first0_n" }

[[cell]]
name = "first0"
function = "first_dropped[0]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w26"
pins = { A = "first0_n", Y = "first0" }

# pkt_thread, loaded while PKT_ERR is clear or being cleared
# Each flop of the change holds through its scan multiplexer, which takes its own
# output back. The select is also high in scan shift, so that there the flops hold
# and take nothing across the clocks.
[[cell]]
name = "thread_hold"
function = "pkt_err && !error_clear || scan_en, the hold select of pkt_thread"
kind = "OAI21x1_ASAP7_75t_L"
cluster = "w31"
pins = { A1 = "pkt_err_n", A2 = "error_clear", B = "shift_n", Y = "thread_hold" }

[[cell]]
name = "thread0"
function = "register pkt_thread[0]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w30"
pins = { D = "first0", SE = "thread_hold", SI = "thread0", QN = "thread0_n" }

[[cell]]
name = "thread0_feedback"
function = "pkt_thread[0]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w30"
pins = { A = "thread0_n", Y = "thread0" }

[[cell]]
name = "status_thread0"
function = "pkt_thread[0] & pkt_err, status word bit 70"
kind = "NOR2x1_ASAP7_75t_L"
cluster = "w30"
pins = { A = "thread0_n", B = "pkt_err_n", Y = "status_thread0" }

[[cell]]
name = "thread1"
function = "register pkt_thread[1]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w31"
pins = { D = "first1", SE = "thread_hold", SI = "thread1", QN = "thread1_n" }

[[cell]]
name = "thread1_feedback"
function = "pkt_thread[1]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w31"
pins = { A = "thread1_n", Y = "thread1" }

[[cell]]
name = "status_thread1"
function = "pkt_thread[1] & pkt_err, status word bit 71"
kind = "NOR2x1_ASAP7_75t_L"
cluster = "w31"
pins = { A = "thread1_n", B = "pkt_err_n", Y = "status_thread1" }

# status holding register, clk side of the handshake
[[cell]]
name = "holding_hold"
function = "!send_ready || scan_en, the hold select of the holding register's bits 71:70"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w33"
pins = { A = "send_ready", B = "shift_n", Y = "holding_hold" }

[[cell]]
name = "held0"
function = "register u_status.holding[70]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w33"
pins = { D = "status_thread0", SE = "holding_hold", SI = "held0", QN = "held0_n" }

[[cell]]
name = "held0_feedback"
function = "u_status.holding[70]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w33"
pins = { A = "held0_n", Y = "held0" }

[[cell]]
name = "held1"
function = "register u_status.holding[71]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w32"
pins = { D = "status_thread1", SE = "holding_hold", SI = "held1", QN = "held1_n" }

[[cell]]
name = "held1_feedback"
function = "u_status.holding[71]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w32"
pins = { A = "held1_n", Y = "held1" }

# ring's mirror, on ring_clk
[[cell]]
name = "mirror_hold"
function = "!status_valid || scan_en, the hold select of the mirror's bits 71:70"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w35"
pins = { A = "status_valid", B = "ring_shift_n", Y = "mirror_hold" }

[[cell]]
name = "mirrored0"
function = "register u_ring.mirror[70]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w35"
clock = "ring_clk"
pins = { D = "held0", SE = "mirror_hold", SI = "mirrored0", QN = "mirrored0_n" }

[[cell]]
name = "mirrored0_feedback"
function = "u_ring.mirror[70]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w35"
pins = { A = "mirrored0_n", Y = "mirrored0" }

[[cell]]
name = "mirrored1"
function = "register u_ring.mirror[71]"
kind = "SDFHx1_ASAP7_75t_L"
cluster = "w34"
clock = "ring_clk"
pins = { D = "held1", SE = "mirror_hold", SI = "mirrored1", QN = "mirrored1_n" }

[[cell]]
name = "mirrored1_feedback"
function = "u_ring.mirror[71]"
kind = "INVx2_ASAP7_75t_L"
cluster = "w34"
pins = { A = "mirrored1_n", Y = "mirrored1" }

# STATUS bits 7:6 into the ring's read value
[[cell]]
name = "status_read_n"
function = "!(message_address == STATUS && !core_reset)"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w35"
pins = { A = "status_select", B = "ring_running", Y = "status_read_n" }

[[cell]]
name = "read6"
function = "read value bit 6 with PKT_THREAD[0]"
kind = "OAI21x1_ASAP7_75t_L"
cluster = "w35"
pins = { A1 = "status_read_n", A2 = "mirrored0_n", B = "read6_n", Y = "read6" }

[[cell]]
name = "thread1_read_n"
function = "!(message_address == STATUS && mirror[71])"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w34"
pins = { A = "status_select", B = "mirrored1", Y = "thread1_read_n" }

[[cell]]
name = "read7_fail_n"
function = "complement of the MBIST_FAIL term of bit 7"
kind = "INVx2_ASAP7_75t_L"
cluster = "w34"
pins = { A = "read7_fail", Y = "read7_fail_n" }

[[cell]]
name = "read7"
function = "MBIST_FAIL and STATUS terms of bit 7"
kind = "NAND2x1_ASAP7_75t_L"
cluster = "w34"
pins = { A = "read7_fail_n", B = "thread1_read_n", Y = "read7" }

[[rewire]]
pin = "_32675_/B2"
net = "read6"
function = "message_data[6] takes the read value with PKT_THREAD[0]"

[[rewire]]
pin = "_32683_/B3"
net = "read7"
function = "message_data[7] takes the read value with PKT_THREAD[1]"
