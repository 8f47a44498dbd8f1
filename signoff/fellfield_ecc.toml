include = "signoff/fellfield_ecc.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fellfield_ecc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/fellfield_ecc/$variant/6_final.odb"
gds = "build/flow/results/asap7/fellfield_ecc/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros: the kit's views with the project's simulation models, since the kit's
# fakeram model ORs writes and its fakeregfile models have other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched on the placed database"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the bit for half a cycle where a chain passes from the ck_mc tree to the ck_safe tree"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["rst", "u_rst_mc.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset_sync of ck_mc"

[[crossing]]
scheme = "reset"
from = ["rst_safe_n"]
to = ["rst_safe", "u_rst_safe.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset_sync of ck_safe"

[[crossing]]
scheme = "synchroniser"
from = ["u_safety.request", "u_safety.acknowledge"]
reason = "four-phase request and acknowledge of the safety report, each taken through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_safety.queue"]
to = ["safe_rpt_addr", "safe_rpt_info", "safe_rpt_kind"]
reason = "the queue head stays unchanged from the request until the acknowledge returns, and ck_safe loads it only on the synchronised request"

[[crossing]]
scheme = "other"
from = ["safe_rpt_*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where ck_shift clocks both domains; in functional mode the chain that ends in the ck_safe domain drives it from a ck_safe register"

# revised write path, directed at the pins
[[extra_bench]]
top = "revision_tb"
files = ["tb/rs_code_pkg.sv", "tests/cases/revision_tb.sv"]
plusargs = ["+test=open_full", "+test=outside_partial", "+test=closed_entry", "+test=reuse", "+test=uncorrectable", "+test=flush", "+test=scatter", "+test=grant_evict", "+test=entry_sweep", "+test=hazard_release", "+test=flush_resident", "+test=grant_clean", "+test=slice_place", "+test=slice_place_mix", "+test=set_pairs", "+test=readback_pulls", "+test=slot_free", "+test=miss_sweep", "+test=reservation", "+test=fill_fetch +seed=36", "+test=reservation_spill", "+test=stream_fills", "+test=reservation_expiry", "+test=reservation_sweep", "+test=reservation_order", "+test=reservation_release", "+test=lsb_writeback"]
