include = ["signoff/smc.limits.toml", "signoff/smc.power.toml"]
name = "smc-eco"
design = "$design_file"

# revision B on the base with chains in the clock tree's order (make ... SMC_SCAN=tree), built by make eco in the folder eco
# from the base's final database in the folder base; it differs from signoff/smc-eco.toml in these folders and in the
# [frozen] except list, which names the cells that the ECO removed from this base, and in its design file, which
# names the patched RTL in the folder eco
[vars]
design_file = "design-eco-scan.json"
eco = "build/eco-scan"
base = "build/backend-scan"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the base's clock tree and placement stand; the registers that revision B adds hang on its leaf nets, and those far
# from every leaf buffer of their clock gate on a new leaf buffer fed from the same net as a leaf buffer; a leaf net
# whose clock slew the ECO's route took over the target is split by a new leaf buffer (clkbuf_leaf_eco_split_*),
# and the base flops that move to it are listed by name
# The except list's entries are written by flow/eco_frozen.py (make eco-frozen-update) from make eco's cell count
# and clock slew round, and make eco fails while they differ; the patterns name the added registers and leaf
# buffers, each only while it matches an added cell, and a base cell only swapped to another threshold voltage in
# place is not listed, since the frozen placement and clock tree do not change with it.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["clkbuf_eco_sink_*", "u_expand.decode_late_q*", "u_expand.row_late_q*", "u_expand.g_entry*.stored_late_q*",
  "u_issue.dropped_q*", "u_issue.read_late_q*", "u_issue.merge_late_q*", "u_regs.late_rows_dropped_q*", "_36900_",
  "_44595_", "_44596_", "_47237_", "_47238_", "_47240_", "_47241_", "_47243_", "_47244_", "_47246_", "_47247_",
  "_47249_", "_47250_", "_47252_", "_47253_", "_61817_", "_61818_", "_61819_", "_61820_", "_61821_", "_65345_",
  "_65346_", "_65349_", "_65350_", "_65351_", "_65352_", "_65353_", "_65354_", "_65355_", "_65356_", "_65360_",
  "_65361_", "_65362_", "_65365_", "_65366_", "_65367_", "_65623_", "_65816_", "_65817_", "_70337_", "_70338_",
  "_70341_", "_70342_", "_70343_", "_70344_", "_71679_", "_71680_", "_71925_", "_71926_", "_71927_", "_71928_",
  "place3262", "place3370", "place3406", "place3798", "place3801", "place3958", "wire5094", "wire5095"]
reason = "revision B adds registers, each a sink on a leaf net of the tree or, for registers placed far from every leaf buffer of their clock gate, on a leaf buffer of their own (clkbuf_eco_sink_*) fed from a leaf buffer's input net, and removes the gates that its changed logic leaves driving nothing; the removed gates are those that make eco lists as removed on the base's final database; a leaf net that the ECO's route takes above the clock slew target is split by a leaf buffer of the same cell (clkbuf_leaf_eco_split_*), and its later flops in chain order, listed by name, move to it; no leaf net was split in this revision"

# revision B's own bound on the change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 300

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["sdc/smc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/smc_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ing_write.write_gray_q*", "u_fifo.read_gray_q*", "u_fifo.pop_pointer_q[7]"]
reason = "FIFO pointers in Gray code, each into a two-flop synchronizer of the other domain; synthesis keeps the read pointer's top Gray bit in the binary pointer's register, which holds the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.request_q*", "u_ing_write.flush_ack_q*"]
reason = "flush request, raised by a core reset, and its acknowledge: a level handshake through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["mac_rst_n"]
reason = "outside pin; the MAC reset is asserted synchronously through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "outside pin; asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.flag_q*"]
reason = "end-of-message flags stored beside each FIFO word and read only behind the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["mask_slot[1]", "mask_slot[2]", "mask_slot[3]", "mask_slot[4]", "mask_slot[5]", "sts_tdata[49]", "sts_tdata[50]", "sts_tdata[51]", "sts_tdata[52]", "sts_tdata[53]", "sts_tdata[54]", "sts_tdata[55]"]
reason = "at 30 kHz a subframe holds slots 0 and 1 only, and the response status is 0 or 1; the interface keeps the O-RAN field widths"
