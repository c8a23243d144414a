"""Expected flagger results from the reference model, channel 0 of the model's eight."""

import numpy as np

from station_model.flagger import BINS, CHANNELS, Flagger
from station_model.settings import Settings


def apply(settings, params):
    settings.median_step = params["step_shift"]
    settings.median_floor = params["floor_level"]
    settings.median_ratio = params["ratio"]
    settings.broadband_count = params["broadband_count"]
    settings.band_mask_low[0] = params["band_mask"] & 0xFFFFFFFF
    settings.band_mask_high[0] = params["band_mask"] >> 32
    settings.integration = params["integration_log2"]
    settings.pulse_detector = params["time_constant"]
    settings.pulse_ratio = (params["pulse_den"] << 8) | params["pulse_num"]


def channel_block(values):
    block = np.zeros((CHANNELS, 1, BINS), dtype=np.int64)
    block[0, 0] = values
    return block


def reference(case):
    """One entry per reset segment: hops, decided frames and final counters."""
    settings = Settings()
    params = {}
    segments = []
    state = {"flagger": Flagger(), "hops": [], "frames": [], "cut": False}

    def close():
        flagger = state["flagger"]
        segments.append({
            "hops": state["hops"],
            "frames": state["frames"],
            "flag_counts": [int(x) for x in flagger.flag_count[0]],
            "integrated": [int(x) & 0xFFFFFFFF for x in flagger.integrated[0]],
            "cut": state["cut"],
        })

    for item in case.items:
        kind = item[0]
        if kind == "params":
            params.update(item[1])
            apply(settings, params)
        elif kind == "cut":
            state["cut"] = True
        elif kind == "reset":
            close()
            state = {"flagger": Flagger(), "hops": [], "frames": [], "cut": False}
        elif kind == "clear":
            state["flagger"].clear_counters()
        elif kind == "hop":
            hop = item[1]
            flagger = state["flagger"]
            if hop["run_start"]:
                flagger.new_run()
            out = flagger.process(channel_block(hop["re"]), channel_block(hop["im"]),
                                  channel_block(hop["bad"]).astype(bool), [hop["hop"]], settings)
            state["hops"].append({
                "run_start": hop["run_start"], "settled": hop["settled"], "hop": hop["hop"],
                "re": [int(x) for x in out.re[0, 0]], "im": [int(x) for x in out.im[0, 0]],
            })
            for frame in out.frames:
                if frame.channel == 0 and frame.fast >= 0 and frame.slow >= 0:
                    state["frames"].append((frame.index % 8, int(frame.flagged),
                                            int(flagger.rfi_frames[0])))
    close()
    return segments
