// Hierarchical probe points inside jcr_top
`define PROBE_TX                 tb_top.dut.transmit
`define PROBE_SCHED              tb_top.dut.scheduler
`define PROBE_CLK_TX             `PROBE_TX.clk_tx
`define PROBE_CLK_SCHED          `PROBE_SCHED.clk
`define PROBE_TICK               `PROBE_TX.tick
`define PROBE_TIME_VALID         `PROBE_TX.time_valid
`define PROBE_LAUNCH(p)          `PROBE_TX.launch_pulse[p]
`define PROBE_PAUSE_APPLIED(p)   `PROBE_TX.pause_applied[p]
`define PROBE_LAST_END(p)        `PROBE_TX.planner.g_plan[p].plan.last_end
`define PROBE_LEAVE(p)           `PROBE_TX.planner.g_plan[p].plan.leave
// Domain resets as the registers see them, through one of their local copies
`define PROBE_RST_TX             `PROBE_TX.rst_tx_local
`define PROBE_PLL_LOCKED         tb_top.dut.pll_locked
`define PROBE_RST_SCHED          `PROBE_SCHED.rst_local
`define PROBE_RST_MEM            tb_top.dut.memory.core.rst_mem_local
`define PROBE_RST_HOST           tb_top.dut.rst_host
`define PROBE_RST_RX(p)          tb_top.dut.g_port[p].receive.rst_local
`define PROBE_POST(p)            `PROBE_TX.post[p]

`ifdef GATE_NETLIST
// Synthesis folds the strobes and the head fields of the RTL build into other
// logic, and the report FIFO keeps only the report bits the slip loop reads.
`define PROBE_REPORT_PUSH        `PROBE_TX.planner.report_fifo.push
`define PROBE_SCHED_REQUEST      `PROBE_SCHED.req_q
`define PROBE_SCHED_LIMIT        `PROBE_SCHED.limit
`define PROBE_REPORT_IN          `PROBE_TX.planner.report_fifo.wr_data
`define PROBE_RING_WRITE(p)      tb_top.dut.slip.snoop[p]
`define PROBE_RING_ENTRY(p)      tb_top.dut.ring_wr_entry[p]
`define PROBE_POST_PUSH(p)       `PROBE_TX.planner.g_plan[p].plan.post_fifo.push
`define PROBE_HEAD_INDEX(p)      `PROBE_TX.planner.g_plan[p].plan.head_index
`define PROBE_PHYS_UP(p)         `PROBE_TX.planner.g_plan[p].plan.phys_up
`define PROBE_SWEEPING(p)        `PROBE_TX.planner.g_plan[p].plan.sweeping
// no marker is written in a netlist run, see the ring write check
`define PROBE_HEAD_MARKER(p)     1'b0
`else
`define PROBE_LINK_EVENT(p)      `PROBE_TX.link_event[p]
`define PROBE_PORT_UP(p)         `PROBE_TX.planner.g_plan[p].plan.up
`define PROBE_REPORT_VALID(p)    `PROBE_TX.planner.port_rep_valid[p]
`define PROBE_REPORT_READY(p)    `PROBE_TX.planner.port_rep_ready[p]
`define PROBE_REPORT(p)          `PROBE_TX.planner.port_rep[p]
`define PROBE_GO_ACTIVE          `PROBE_SCHED.go_active
`define PROBE_GO_LIMIT           `PROBE_SCHED.go_limit
`define PROBE_SLIP_REQ_VALID     `PROBE_SCHED.slip_reg_valid
`define PROBE_SLIP_REQ           `PROBE_SCHED.req_q
`define PROBE_STOP_WRITE         `PROBE_SCHED.stop_we
`define PROBE_STOP_STREAM        `PROBE_SCHED.wb_stream
`define PROBE_STOP_PORT          `PROBE_SCHED.wb_port
`define PROBE_STOP_LIMIT         `PROBE_SCHED.wb_stop_limit
// Register decisions: reg_state 1 is REG_LOCAL, where GROUP_MAP and RATE writes
// are taken or refused, and a stream table write is applied with reg_stream_done.
`define PROBE_REG_STATE          `PROBE_SCHED.reg_state
`define PROBE_REG_REQ            `PROBE_SCHED.req_q
`define PROBE_REG_STREAM_DONE    `PROBE_SCHED.reg_stream_done
`define PROBE_CONFIG_LOCKED      `PROBE_SCHED.config_locked_q
`define PROBE_GO_INDEX           `PROBE_SCHED.go_index
// PORT_CFG writes are decided where access 8 (ACCESS_CONFIG) is valid, against speed_locked
`define PROBE_TX_REGS            `PROBE_TX.regs
`define PROBE_DEPART(p)          `PROBE_TX.g_port[p].port.decision.valid
`define PROBE_DEPART_SEQ(p)      `PROBE_TX.g_port[p].port.next_payload.seq
`define PROBE_DEPART_FLAGS(p)    `PROBE_TX.g_port[p].port.next_payload.flags
`define PROBE_HEAD_MARKER(p)     `PROBE_TX.planner.g_plan[p].plan.head_marker
`define PROBE_POST_VALID(p)      `PROBE_TX.post_valid[p]
`define PROBE_POST_READY(p)      `PROBE_TX.post_ready[p]
`define PROBE_HEAD_INDEX(p)      `PROBE_TX.planner.g_plan[p].plan.head.ring_index
`define PROBE_LAUNCH_NOW(p)      `PROBE_TX.planner.g_plan[p].plan.launch
`define PROBE_HEAD_POSTED(p)     `PROBE_TX.planner.g_plan[p].plan.head_posted
`define PROBE_EPOCH_REPORTED(p)  `PROBE_TX.planner.g_plan[p].plan.epoch_reported
`define PROBE_RING_LEVEL(p)      (`PROBE_TX.g_port[p].port.ring.wr_ptr - `PROBE_TX.g_port[p].port.ring.free_ptr)
`define PROBE_FREE_TX(p)         `PROBE_TX.g_port[p].port.ring.free_ptr
`define PROBE_FREE_SCHED(p)      `PROBE_TX.g_port[p].port.ring.free_sched
`define PROBE_WM_READY(p)        `PROBE_TX.g_port[p].port.ring.wm_rd_ready
`define PROBE_WR_PTR_TX(p)       `PROBE_TX.g_port[p].port.ring.write_pointer.to_ptr
`define PROBE_SCHED_UP(p)        `PROBE_TX.g_port[p].port.ring.link.up_a
`define PROBE_UP_COPY(p)         `PROBE_TX.g_port[p].port.ring.link.side_b.up_sync
`define PROBE_RING_CLEAR(p)      `PROBE_TX.g_port[p].port.ring.clear_t
`define PROBE_RING_READY(p)      `PROBE_TX.g_port[p].port.ring.ready_t
`define PROBE_WR_GRAY_SYNC(p)    `PROBE_TX.g_port[p].port.ring.write_pointer.to_gray[1]
`define PROBE_FREE_GRAY(p)       `PROBE_TX.g_port[p].port.ring.read_pointer.from_gray
`define PROBE_RING_SESSION(p)    `PROBE_SCHED.ring_wr_up[p]
// a head that is due as a certain drop but still waits for its data
`define PROBE_CERTAIN_DATA_WAIT(p) ((`PROBE_TX.planner.g_plan[p].plan.settled_due \
                                     || `PROBE_TX.planner.g_plan[p].plan.certain_now) \
                                    && !`PROBE_TX.planner.g_plan[p].plan.head_changed \
                                    && !`PROBE_TX.planner.g_plan[p].plan.data_ready)
`define PROBE_RING_SENT(p)       `PROBE_SCHED.sent[p]
`define PROBE_RING_FREED(p)      `PROBE_SCHED.freed[p]
`define PROBE_POST_SEND(p)       tb_top.dut.post_valid[p]
// Group epochs: each port's count and step, its reports and posts, and the
// slip loop's report intake and post writes
`define PROBE_SLIP               tb_top.dut.slip
`define PROBE_PLAN(p)            `PROBE_TX.planner.g_plan[p].plan
`define PROBE_EPOCH(p)           `PROBE_PLAN(p).epoch
`define PROBE_EPOCH_STEP(p)      `PROBE_PLAN(p).epoch_advance
`define PROBE_PLAN_RST(p)        `PROBE_PLAN(p).rst_tx_local
`define PROBE_REPORT_MADE(p)     `PROBE_PLAN(p).leave_q
`define PROBE_REPORT_NEW(p)      `PROBE_PLAN(p).report_new
`define PROBE_POST_ARRIVE(p)     `PROBE_PLAN(p).post_pop
`define PROBE_POST_ARRIVED(p)    `PROBE_PLAN(p).post_tx
`define PROBE_LOOP_APPLY         (`PROBE_SLIP.last_we)
`define PROBE_LOOP_REPORT        `PROBE_SLIP.rep_q
`define PROBE_LOOP_POST_WRITE    (`PROBE_SLIP.slot1_we || (`PROBE_SLIP.slot0_we && !`PROBE_SLIP.last_we))
`define PROBE_LOOP_POST_PORT     `PROBE_SLIP.work_port
`define PROBE_LOOP_CLEAR(p)      `PROBE_SLIP.ring_clear[p]
`define PROBE_LOOP_RST           `PROBE_SLIP.rst_local
`define PROBE_LOOP_EPOCH(p)      `PROBE_SLIP.report_epoch[p]
`define PROBE_POSTS_QUEUED(p)    (`PROBE_TX.planner.g_plan[p].plan.post_fifo.wr_ptr - `PROBE_TX.planner.g_plan[p].plan.post_fifo.rd_ptr)
`endif
