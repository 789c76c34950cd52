from .datapath import InputStage, DelayLine, Farrow
from .control import TimingDetector, LoopFilter, JitterEstimator

# Configuration registers: address, reset value and the fields that reach the
# dsp domain as (shadow name, low bit, width).
CONFIG_REGISTERS = {
    "CTRL": (0x004, 0x0, [("loop_enable", 0, 1), ("ff_enable", 1, 1),
                          ("freq_track", 2, 1), ("steer_enable", 3, 1)]),
    "DEPTH": (0x008, 300, [("depth", 0, 9)]),
    "LOOP_GAIN": (0x00C, (16 << 8) | 8, [("kp", 0, 4), ("ki", 8, 5)]),
    "STEER_GAIN": (0x010, (12 << 8) | 8, [("skp", 0, 5), ("ski", 8, 5)]),
    "DELAY_INIT": (0x014, 0x600000, [("delay_init", 0, 24)]),
    "TONE1_FREQ": (0x018, 0x0, [("tone1_freq", 0, 24)]),
    "TONE2_FREQ": (0x01C, 0x0, [("tone2_freq", 0, 24)]),
    "EST_GAIN": (0x020, (4 << 8) | 1, [("ga", 0, 3), ("fs", 8, 4)]),
}

STATUS_REGISTERS = {
    "DELAY": 0x040,
    "FREQ": 0x044,
    "STEER": 0x048,
    "FLAGS": 0x04C,
    "TONE1_AMP": 0x050,
    "TONE2_AMP": 0x054,
    "TONE1_OMEGA": 0x058,
    "TONE2_OMEGA": 0x05C,
    "PHASE": 0x060,
}

BLOCK_ID = 0x56545201


def config_mask(name):
    mask = 0
    for _, low, width in CONFIG_REGISTERS[name][2]:
        mask |= ((1 << width) - 1) << low
    return mask


def shadow_values(config):
    """Shadow register values for APB register values, reserved bits dropped."""
    values = {name: reset for name, (_, reset, _) in CONFIG_REGISTERS.items()}
    for name, value in (config or {}).items():
        if name not in CONFIG_REGISTERS:
            raise KeyError(f"{name} is not a configuration register")
        values[name] = value & config_mask(name)
    shadows = {}
    for name, (_, _, fields) in CONFIG_REGISTERS.items():
        for field, low, width in fields:
            shadows[field] = (values[name] >> low) & ((1 << width) - 1)
    return shadows


class VireoTR:
    """The dsp domain of vireo_tr, one call of step() per edge of dsp_clk.

    The configuration is in the shadow registers before the first edge, as
    after the reload that ends a dsp reset. The first call of step() is the
    first edge at which the datapath is out of reset.
    """

    def __init__(self, farrow_order=3, config=None):
        self.shadow = shadow_values(config)
        self.input_stage = InputStage()
        self.delay_line = DelayLine()
        self.farrow = Farrow(farrow_order)
        self.ted_ahead = TimingDetector(8)
        self.ted_loop = TimingDetector(10)
        self.loop_filter = LoopFilter()
        self.jitter_estimator = JitterEstimator()
        self.units = {
            "input_stage": self.input_stage.outputs(),
            "delay_line": self.delay_line.outputs(),
            "farrow": self.farrow.outputs(),
            "ted_ahead": self.ted_ahead.outputs(),
            "ted_loop": self.ted_loop.outputs(),
            "loop_filter": self.loop_filter.outputs(),
            "jitter_estimator": self.jitter_estimator.outputs(),
        }

        # The datapath sees one reset edge with the loaded shadows.
        self.edge(rst=1, in_data=0, in_valid=0)

    def edge(self, rst, in_data, in_valid):
        shadow = self.shadow
        before = self.units
        port = before["input_stage"]
        delay = before["delay_line"]
        farrow = before["farrow"]
        ahead = before["ted_ahead"]
        loop = before["ted_loop"]
        filt = before["loop_filter"]
        estimator = before["jitter_estimator"]

        after = {}
        after["input_stage"] = self.input_stage.step(rst, in_data, in_valid)
        after["delay_line"] = self.delay_line.step(
            rst, port["write_data"], port["write_valid"], port["write_index"],
            port["port_index"], shadow["depth"], filt["dist_k"], filt["dist_mu"])
        after["farrow"] = self.farrow.step(
            rst, delay["taps"], delay["tap_mu"], delay["tap_valid"], delay["tap_start"])
        after["ted_ahead"] = self.ted_ahead.step(
            rst, port["port_data"], port["port_valid"], port["port_index"])
        # The loop detector gets no word index.
        after["ted_loop"] = self.ted_loop.step(
            rst, farrow["interp_data"], farrow["interp_valid"], 0)
        after["loop_filter"] = self.loop_filter.step(
            rst, loop["error"], loop["out_valid"], delay["read_valid"],
            estimator["ff_delay"], port["write_index"],
            shadow["loop_enable"], shadow["steer_enable"], shadow["kp"], shadow["ki"],
            shadow["skp"], shadow["ski"], shadow["delay_init"])
        after["jitter_estimator"] = self.jitter_estimator.step(
            rst, ahead["record"], ahead["out_valid"], ahead["out_index"],
            port["port_index"], shadow["depth"], shadow["ff_enable"], shadow["freq_track"], shadow["ga"], shadow["fs"],
            shadow["tone1_freq"], shadow["tone2_freq"], 0)
        self.units = after

    def step(self, in_data=0, in_valid=0):
        self.edge(rst=0, in_data=in_data, in_valid=1 if in_valid else 0)
        output = self.units["farrow"]
        filt = self.units["loop_filter"]
        return {
            "out_data": output["out_data"],
            "out_valid": output["out_valid"],
            "out_start": output["out_start"],
            "steer_word": filt["steer_word"] if filt["steer_valid"] else None,
        }

    def status(self):
        filt = self.units["loop_filter"]
        estimator = self.units["jitter_estimator"]
        return {
            "DELAY": filt["status_delay"],
            "FREQ": filt["status_freq"],
            "STEER": filt["steer_word"],
            "FLAGS": filt["delay_limit"],
            "TONE1_AMP": estimator["amp1"],
            "TONE2_AMP": estimator["amp2"],
            "TONE1_OMEGA": estimator["omega1"],
            "TONE2_OMEGA": estimator["omega2"],
            "PHASE": estimator["phase"],
        }
