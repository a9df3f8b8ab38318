"""Crossbar queue depths and Q-write collisions"""

import argparse
import os
import sys

import numpy as np

import tdec_model as model
from make_cases import mixed_qam1024_notched, qpsk_notched, random_exact
from worst_map import named_maps, read_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=60)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    maps = dict(named_maps())
    maps["worst_map"] = read_map(os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_tone_map.txt"))
    maps["qpsk_100_notched"] = qpsk_notched()
    maps["qam1024_notched_mixed"] = mixed_qam1024_notched()
    print(f"{'map':24s} {'latency':>7s} {'collisions':>10s} {'data llr':>8s} {'data q':>6s} "
          f"{'reest llr':>9s} {'reest q':>7s} {'data':>5s} {'reest':>5s}")
    for name, loads in maps.items():
        for latency in (4, 6, 8):
            s = model.schedule(loads, latency=latency)
            print(f"{name:24s} {latency:7d} {s['data_collisions']:10d} {s['data_queue_depth']['llr']:8d} "
                  f"{s['data_queue_depth']['port_b']:6d} {s['reestimate_queue_depth']['llr']:9d} "
                  f"{s['reestimate_queue_depth']['port_b']:7d} {s['phases']['data']:5d} "
                  f"{s['phases']['reestimate']:5d}", flush=True)

    # random exact maps
    worst = {"collisions": 0, "data_llr": 0, "data_q": 0, "reest_llr": 0, "reest_q": 0}
    collisions = []
    for _ in range(args.random):
        s = model.schedule(random_exact(rng), latency=6)
        collisions.append(s["data_collisions"])
        worst["collisions"] = max(worst["collisions"], s["data_collisions"])
        worst["data_llr"] = max(worst["data_llr"], s["data_queue_depth"]["llr"])
        worst["data_q"] = max(worst["data_q"], s["data_queue_depth"]["port_b"])
        worst["reest_llr"] = max(worst["reest_llr"], s["reestimate_queue_depth"]["llr"])
        worst["reest_q"] = max(worst["reest_q"], s["reestimate_queue_depth"]["port_b"])
    print(f"{args.random} random maps of exactly 4096 bits, latency 6: collisions per block "
          f"mean {np.mean(collisions):.1f}, largest {worst['collisions']}; largest queue depths "
          f"data LLR {worst['data_llr']}, data Q {worst['data_q']}, re-estimation LLR {worst['reest_llr']}, "
          f"re-estimation Q {worst['reest_q']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
