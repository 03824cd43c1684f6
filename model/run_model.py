#!/usr/bin/env python3
# Dromore-LBS reference model runs

import argparse
import sys
import time

import dromore_model


def throughput(arguments):
    depths = [int(value) for value in arguments.depths.split(",")]
    print(f"uniform workload: {arguments.flows} flows, lane queues of {arguments.queue}, {arguments.cycles} cycles after {arguments.warmup} of warm-up", flush=True)
    results = []
    for depth in depths:
        start = time.time()
        print(f"write buffer depth {depth}: running", flush=True)
        simulation = dromore_model.Simulation(buffer_depth=depth, queue_depth=arguments.queue, flows=arguments.flows, seed=arguments.seed, hysteresis=arguments.hysteresis)
        rate = simulation.run(arguments.cycles, arguments.warmup, progress=lambda cycle, rate: print(f"  cycle {cycle}: {rate:.3f} placements per cycle", flush=True))
        block = simulation.block
        results.append((depth, rate, block.migrations, block.alias_migrations, block.alias_decisions, block.write_backs, block.released, simulation.bank_stalls))
        print(f"write buffer depth {depth}: {rate:.3f} placements per cycle, {block.placed} placed in all ({time.time() - start:.1f} s)", flush=True)
    print()
    print("counts cover the whole run, warm-up included")
    print("depth  placements/cycle  per lane  migrations  by aliases  alias decisions  write-backs  releases  L0 bank stalls")
    for depth, rate, migrations, alias_migrations, alias_decisions, write_backs, released, stalls in results:
        print(f"{depth:5d}  {rate:16.3f}  {rate / 2:8.3f}  {migrations:10d}  {alias_migrations:10d}  {alias_decisions:15d}  {write_backs:11d}  {released:8d}  {stalls:14d}")
    return 0


def stress(arguments):
    print(f"stress: {arguments.flows} flows, {arguments.tags} to a flow index, queue size {arguments.queue_size}, a core enable toggled every {arguments.toggle} cycles", flush=True)
    simulation = dromore_model.Simulation(flows=arguments.flows, seed=arguments.seed, service=(20, 80), hysteresis=4, queue_size=arguments.queue_size, toggle_period=arguments.toggle, tags=arguments.tags)
    for block_cycles in range(0, arguments.cycles, 10000):
        simulation.run(min(10000, arguments.cycles - block_cycles), warmup=0)
        block = simulation.block
        print(f"  cycle {simulation.cycle}: {block.placed} placed, {block.migrations} migrations ({block.alias_migrations} by aliases), {block.released} released, {block.waits} waits", flush=True)
    end = simulation.drain(arguments.drain)
    block = simulation.block
    print(f"drained at cycle {end}: {block.placed} placed, {block.migrations} migrations ({block.alias_migrations} by aliases), {block.released} released", flush=True)
    print("stress: no inconsistency found", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Dromore-LBS reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    rate = commands.add_parser("throughput", help="sustained placements per cycle of the uniform workload")
    rate.add_argument("--depths", default="4,6,8,12")
    rate.add_argument("--cycles", type=int, default=40000)
    rate.add_argument("--warmup", type=int, default=2000)
    rate.add_argument("--queue", type=int, default=8)
    rate.add_argument("--flows", type=int, default=4096)
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--hysteresis", type=int, default=24)
    rate.set_defaults(handler=throughput)
    load = commands.add_parser("stress", help="few flows, few credits and changing enables, with every check on")
    load.add_argument("--cycles", type=int, default=40000)
    load.add_argument("--flows", type=int, default=24)
    load.add_argument("--tags", type=int, default=3)
    load.add_argument("--queue-size", type=int, default=2)
    load.add_argument("--toggle", type=int, default=300)
    load.add_argument("--drain", type=int, default=20000)
    load.add_argument("--seed", type=int, default=1)
    load.set_defaults(handler=stress)
    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments)
    except dromore_model.ModelError as error:
        print(f"MODEL ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
