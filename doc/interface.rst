Hardware queue ring: interface
==============================

This is what a cluster, the NoC and software see at the ports and registers of
``hwq_ring``. The stop partition's own pins are listed in the specification,
section Stop pins.

Ports of ``hwq_ring``
---------------------

Client ports are packed by stop: bits ``[8*s+7:8*s]`` of a byte-wide field,
``[5*s+4:5*s]`` of a queue field and ``[128*s+127:128*s]`` of a data field
belong to stop ``s``. Every output is driven by a register.

=========================  ===  =======  ===========================================
Port                       Dir  Clock    Meaning
=========================  ===  =======  ===========================================
clk                        in   -        core clock, 1.0 GHz
ctl_clk                    in   -        control clock, 200 MHz, asynchronous to clk
rst_n                      in   async    reset of the clk domain, active low
ctl_rst_n                  in   async    reset of the ctl_clk domain, active low
client_wr_valid[7:0]       in   clk      write request
client_wr_ready[7:0]       out  clk      write accepted when valid and ready are high
client_wr_queue[39:0]      in   clk      credit handle of the write, 5 bits per stop
client_wr_data[1023:0]     in   clk      entry to write, 128 bits per stop
client_rd_valid[7:0]       in   clk      read request
client_rd_ready[7:0]       out  clk      read accepted when valid and ready are high
client_rd_queue[39:0]      in   clk      queue to read, 5 bits per stop
client_rsp_valid[7:0]      out  clk      read response
client_rsp_ready[7:0]      in   clk      response taken when valid and ready are high
client_rsp_empty[7:0]      out  clk      the queue was empty, data is zero
client_rsp_data[1023:0]    out  clk      entry read, 128 bits per stop
noc_in_valid               in   clk      NoC write into a ring queue
noc_in_ready               out  clk      NoC write accepted
noc_in_queue[2:0]          in   clk      ingress handle of the write
noc_in_data[127:0]         in   clk      entry to write
noc_out_valid              out  clk      ring entry for the NoC
noc_out_ready              in   clk      entry taken
noc_out_queue[2:0]         out  clk      gateway queue, equal to the producing stop
noc_out_data[127:0]        out  clk      entry
reg_req                    in   ctl_clk  register request, held until reg_ack
reg_ack                    out  ctl_clk  request done, held until reg_req falls
reg_write                  in   ctl_clk  1 write, 0 read
reg_addr[15:0]             in   ctl_clk  target [15:12] and word offset [11:0]
reg_wdata[31:0]            in   ctl_clk  write data
reg_rdata[31:0]            out  ctl_clk  read data, valid while reg_ack is high
bist_mode                  in   static   MBIST mode: SRAM inputs from the MBIST port
scan_mode                  in   static   scan test mode, clock gates open
scan_en                    in   clk      scan shift enable
scan_in[67:0]              in   clk      chains 0 to 63 in stops (8 each), 64 to 67 in the top
scan_out[67:0]             out  clk      chain outputs, low while scan_en is low
=========================  ===  =======  ===========================================

A requester may drop valid before the transfer.

Register map
------------

``reg_addr[15:12]`` selects the target: stop 0 to 7, the gateway (8) or the
control registers (9). ``reg_addr[11:0]`` is a word offset. Addresses that are
not listed read zero and ignore writes. Read-only registers ignore writes,
except the counters, which any write clears. Counters saturate at their
maximum.

Stop registers (targets 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue ``q`` (0 to ``QUEUES``-1) sits at ``4*q``, handle ``h`` at
``0x100 + 4*h``.

================  ==============  ====  ================================================
Offset            Name            Acc   Fields
================  ==============  ====  ================================================
4q + 0            QUEUE_CONFIG    RW    [8:0] base, [12:9] size code, [16:13] producer
                                        endpoint, [21:17] producer handle, [31] enable
4q + 1            QUEUE_POINTS    RO    [9:0] write pointer, [25:16] read pointer
4q + 2            QUEUE_SENT      RO    [9:0] last read pointer sent, [16] update waiting
0x100 + 4h + 0    HANDLE_CONFIG   RW    [3:0] destination endpoint, [8:4] destination
                                        queue, [12:9] size code, [31] enable
0x100 + 4h + 1    HANDLE_POINTS   RO    [9:0] write pointer, [25:16] last read pointer
                                        received
0x200             CONTROL         RW    [4:0] update threshold T (16), [15:8] mark wait W (16)
0x201             WRITE_DROPS     CNT   [15:0] client writes dropped
0x202             FLIT_DROPS      CNT   [15:0] data flits dropped, [31:16] updates dropped
0x203             ERRORS          CNT   [15:0] rejected configuration writes, [31:16]
                                        flits with bad parity
0x204             BIST_STATUS     RO    [7:0] fail flag of each macro (2 x bank + half)
0x205             STOP_INFO       RO    [2:0] stop number, [15:8] QUEUES
================  ==============  ====  ================================================

Values in parentheses are the reset values. Every other field resets to zero,
so every queue and handle starts disabled.

A QUEUE_CONFIG or HANDLE_CONFIG write with a size code above 9 is rejected: it
changes nothing and counts in ERRORS. A write that sets enable from 0 to 1
clears the entry's pointers. A handle's size code must equal that of its
destination queue. The base reads back as written. BIST_STATUS half 0 holds
bits 63:0 of an entry, half 1 bits 127:64.

Gateway registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Egress queue ``g`` (fed by stop ``g``) sits at ``4*g``, ingress handle ``h`` at
``0x100 + 4*h``.

================  ==============  ====  ================================================
Offset            Name            Acc   Fields
================  ==============  ====  ================================================
4g + 0            EGRESS_CONFIG   RW    [2:0] base, [4:3] size code (1, 2, 4, 8 entries),
                                        [9:5] producer handle, [31] enable
4g + 1            EGRESS_POINTS   RO    [9:0] write pointer, [25:16] read pointer
0x100 + 4h + 0    INGRESS_CONFIG  RW    [3:0] destination endpoint, [8:4] destination
                                        queue, [12:9] size code, [31] enable
0x100 + 4h + 1    INGRESS_POINTS  RO    [9:0] write pointer, [25:16] last read pointer
                                        received
0x200             CONTROL         RW    [4:0] update threshold T (16), [15:8] mark wait W (16)
0x201             WRITE_DROPS     CNT   [15:0] NoC writes dropped
0x202             FLIT_DROPS      CNT   [15:0] data flits dropped, [31:16] updates dropped
0x203             DISCARDS        CNT   [15:0] flits to endpoints 9 to 15 discarded,
                                        [31:16] flits with bad parity
================  ==============  ====  ================================================

An INGRESS_CONFIG write with a size code above 9 is ignored. The gateway has
no register that counts it. An ingress handle's size code must equal that of
its destination queue. The base reads back as written.

Control registers (target 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ==============  ====  ================================================
Offset            Name            Acc   Fields
================  ==============  ====  ================================================
0x000             MBIST_CONTROL   RW    [0] start (write 1, reads 0), [1] busy, [2] done,
                                        [27:16] cycles from start to done of the last run
0x001             RING_INFO       RO    [3:0] ring slots (12), [7:4] stops (8)
================  ==============  ====  ================================================

A start written while ``bist_mode`` is low or a run is busy is ignored.

Register access rules
~~~~~~~~~~~~~~~~~~~~~

* A queue or handle at or above ``QUEUES`` reads zero, ignores writes and is
  never counted as a rejected write.
* An event on the edge where software clears its counter counts after the
  clear.
* CONTROL reads back what was written. A threshold of 0 acts as 1, and a mark
  wait of 0 lets a station mark on its first refused cycle.
* A configuration write takes effect on the edge after the stop receives it,
  as if between two flits. Software must disable a queue or handle before
  changing its other fields.

MBIST and functional traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stops ignore MBIST commands while ``bist_mode`` is low. A clear command
resets the stop's eight fail flags and wins over a compare on the same edge.
The data bit of a command is copied to all 64 bits of every macro. Client
reads during a run still answer in four cycles, with undefined data, and
advance the read pointer, so software resets the tables after MBIST.
