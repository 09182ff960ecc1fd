include = "signoff/prach.limits.toml"
design = "design.json"
patience = 4

# The last stage's database: 6_eco4, written by the fourth ECO round on the
# third round's 6_eco3
[vars]
final = "6_eco4"

[files]
synth = "build/prach/1_synth.v"
odb = "build/prach/$final.odb"
gds = "build/prach/$final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

# Outputs that the function holds constant
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]"]
reason = "every beat carries its first subcarrier, so the low half of tkeep is 1 on every beat, 0x0F on the last and 0xFF on the others"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[0]"]
reason = "tuser[9:0] is the first subcarrier of the beat, which is always even (0, 2, ... 838)"

[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "only INFO defines bits 24 to 31, with D = 1174 in bits 27:16, which has 0 in bits 24, 25 and 27, and the undefined bits read as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each through its own two-flop synchronizer; rst_n also gates m_axis_tvalid at the port, which only forces the valid low while the pin is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift both resets are held inactive from outside, so each reaches only its own two-flop synchronizer and the gate on m_axis_tvalid is open"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.counter_request", "u_cdc_config.acknowledge_q", "u_cdc_config.request_q", "u_cdc_counter.acknowledge_q", "u_cdc_status.event_level_q", "u_control.busy", "u_control.config_request", "u_control.config_valid"]
reason = "request and acknowledge levels of the configuration and counter handshakes, the status event toggles and the busy level, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_status.overload_level_q"]
reason = "the overload event of each antenna, stretched to 32 core cycles in its own lane and taken to the APB domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_fanout.rst_n_control"]
reason = "the core reset level is read as data in the APB domain (CORE_RESET), through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.core_config"]
to = ["u_control.pending_channels_q", "u_control.pending_first_index_q", "u_control.pending_freq_words_q"]
reason = "configuration words held in the APB domain until the core acknowledges, loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_counter.apb_counts"]
to = ["u_apb.count_q"]
reason = "counter values held in the core domain from the load that raises the acknowledge until the next request; after a core reset the core loads again only once it has seen the request low, so the bundle never changes while the synchronized acknowledge is set; loaded under that acknowledge"

[[fault]]
name = "xcheck_valid_reset"
patch = "tests/faults/xcheck_valid_reset.patch"
command = "make xcheck"
says = "xcheck: FAIL"
