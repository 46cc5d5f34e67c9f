include = "signoff/helvite_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after synthesis"

# Crossings between hclk and the clk_dsp family (specification, Register handshakes)
[[crossing]]
scheme = "synchroniser"
from = ["dsp_hs_req", "eng_hs_req", "dsp_hs_ack", "eng_hs_ack", "tables_ready"]
gated_by = ["dsp_reset[3]"]
reason = "handshake requests and acknowledges and the READY level, each into a two-flop synchronizer; the load's request synchronizer is cleared by its unit's copy of the clk_dsp reset"

[[crossing]]
scheme = "qualified"
from = ["dsp_hs_addr", "dsp_hs_write", "dsp_hs_wdata"]
reason = "address, write flag and write data (one set of registers serves both handshakes), registered before the request rises and held until the acknowledge; the receiver reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["dsp_hs_rdata", "dsp_hs_error", "eng_hs_rdata", "eng_hs_error"]
reason = "read data and error, set by the receiver when it acts (a pattern read's data with the acknowledge, four ticks later) and held until its next act, across its reset too; the AHB slave reads them only on its synchronized acknowledge"

# rst_n (specification, Resets): asynchronous, into the two reset synchronizers.
# In shift, scan_mode holds the synchronizers out of reset.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, which clears the clk_dsp and hclk reset synchronizers; the AHB slave takes the hclk one through a two-flop synchronizer of its own"

# Inputs that the slave ignores (interface, Ports)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst and protection attributes are accepted and ignored, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
