#!/usr/bin/env python3.11
# ==============================================================================
# fdp_throughput.py
# Cycle-approximate throughput of the eight ports
# ==============================================================================

import argparse
import collections
import multiprocessing

# ------------------------------------------------------------------------------
# Design and environment figures
# ------------------------------------------------------------------------------

READ_LATENCY   = 500     # AR accepted to first R beat, cycles
WRITE_LATENCY  = 100     # last W beat to B, cycles (assumed)
RRDY_LOOP      = 100     # R_RDY requested to credit at the peer (assumed)
TX_PEER_CREDIT = 8       # login BB_credit of the transmit peer (assumed)
RX_CREDIT      = 3
TX_BUFFER      = 4096
TAGS           = 32
DESC_TAGS      = 8       # tags kept for descriptor reads
WRITE_TAGS     = 32
STAGING        = 7
W_FIFO         = 15
READ_CREDITS   = 2
WRITE_CREDITS  = 1
HOST_BLOCK     = 128
BEAT           = 32
MAX_TX_PAYLOAD = 2048
MAX_PIECE_SIZE = 2136
MAX_RX_FRAME   = 2136

# Pipeline stages, cycles
REQ_TO_QUEUE   = 1       # partition request register to the top queue
GRANT_TO_AR    = 1
CREDIT_BACK    = 2       # grant to credit at the partition pins
R_TO_STAGING   = 3       # R accepted to the partition staging
CREDIT_TO_TOP  = 3       # staging credit to the top counter
GRANT_TO_W     = 8       # write grant to the first beat in the W FIFO
B_TO_PORT      = 2
WREADY_PERIOD  = 32      # WREADY is low for WREADY_LOW of every period
WREADY_LOW     = 3
LINK_DELAY     = 8


def requests(address, length):
    out = []
    while length > 0:
        size = min(HOST_BLOCK - address % HOST_BLOCK, length)
        out.append((address, size))
        address += size
        length -= size
    return out


def beats(address, length):
    return (address + length - 1) // BEAT - address // BEAT + 1


# ------------------------------------------------------------------------------
# Descriptor prefetch queue
# ------------------------------------------------------------------------------

class Prefetch:
    """DESC_DEPTH slots fetched in chain order ahead of the DMA."""

    def __init__(self, depth, link_every, plain):
        self.depth = depth
        self.period = None if link_every is None else link_every + 1
        self.plain = plain
        self.position = 0
        self.slots = collections.deque()   # [position, returned or None if squashed]
        self.squashed = 0

    def is_link(self, position):
        return self.period is not None and position % self.period == self.period - 1

    def can_fetch(self):
        return len(self.slots) + self.squashed < self.depth

    def fetch(self):
        slot = [self.position, False]
        self.slots.append(slot)
        self.position += 1
        return slot

    def returned(self, slot):
        if slot[1] is None:
            self.squashed -= 1
            return
        slot[1] = True

    def head(self):
        """Head block once returned: 'link', 'data' or None."""
        if not self.slots or not self.slots[0][1]:
            return None
        return "link" if self.is_link(self.slots[0][0]) else "data"

    def take(self):
        slot = self.slots.popleft()
        if self.plain and self.is_link(slot[0]):
            # The fetches behind a plain LINK went to the wrong address. Their
            # slots stay busy until their returns arrive.
            for other in self.slots:
                if other[1]:
                    continue
                other[1] = None
                self.squashed += 1
            self.slots.clear()
            self.position = slot[0] + 1
        return slot


# ------------------------------------------------------------------------------
# Port
# ------------------------------------------------------------------------------

class Port:
    def __init__(self, number, sim):
        self.number = number
        self.sim = sim
        config = sim.config
        size = config["size"]
        self.read_credits = READ_CREDITS
        self.write_credits = WRITE_CREDITS
        self.tags = TAGS
        self.write_tags = WRITE_TAGS
        self.staging = collections.deque()
        self.drain_busy = 0
        self.w_free = 0
        self.link_rate = config["link_rate"]
        self.tx_budget = 0
        self.rx_budget = 0

        # Transmit
        self.tx_enabled = size <= MAX_PIECE_SIZE
        self.tx_queue = Prefetch(config["depth"], config["link_every"], config["plain"])
        self.pieces_per_frame = max(1, MAX_TX_PAYLOAD // size)
        self.tx_piece = None
        self.tx_piece_count = 0
        self.tx_address = 0x100000 * number
        self.tx_buffer_used = 0
        self.tx_frames = collections.deque()    # [bytes, outstanding reads]
        self.tx_open = None
        self.tx_words_left = 0
        self.tx_credit = TX_PEER_CREDIT
        self.tx_bytes = 0

        # Receive
        self.rx_queue = Prefetch(config["depth"], config["link_every"], config["plain"])
        self.rx_frame_bytes = min(size, MAX_RX_FRAME)
        self.rx_credit = RX_CREDIT
        self.rx_arrival_left = 0
        self.rx_waiting = collections.deque()   # frames received, no writes yet
        self.rx_frames = collections.deque()    # [writes left, acks left, bytes]
        self.rx_writes = collections.deque()
        self.rx_compl_busy = False
        self.rx_bytes = 0
        self.rx_address = 0x8000000 + 0x100000 * number

    # Read requests
    def read_request(self, kind, detail, length, address):
        self.read_credits -= 1
        self.tags -= 1
        self.sim.read_queue[self.number].append(
            (self.sim.now + REQ_TO_QUEUE, self, kind, detail, beats(address, length)))

    def issue_reads(self):
        if self.read_credits == 0 or self.tags == 0:
            return
        for queue, kind in ((self.rx_queue, "rx_desc"), (self.tx_queue, "tx_desc")):
            if kind == "tx_desc" and not self.tx_enabled:
                continue
            if queue.can_fetch():
                self.read_request(kind, queue.fetch(), 16, 0)
                return
        if self.read_credits < READ_CREDITS or self.tags <= DESC_TAGS or not self.tx_piece:
            return
        address, size = self.tx_piece["requests"][0]
        if self.tx_buffer_used + size > TX_BUFFER:
            return
        frame = self.tx_piece["frame"]
        self.tx_piece["requests"].popleft()
        self.tx_buffer_used += size
        frame[1] += 1
        self.read_request("tx_data", (frame, size), size, address)
        if not self.tx_piece["requests"]:
            frame[2] = self.tx_piece["last"]
            self.tx_piece = None

    # Return staging
    def beat_arrives(self, kind, detail, last):
        self.staging.append((kind, detail, last))

    def drain(self):
        if self.drain_busy:
            self.drain_busy -= 1
            return
        if not self.staging:
            return
        kind, detail, last = self.staging.popleft()
        self.sim.schedule(CREDIT_TO_TOP, self.sim.return_credit, self)
        self.drain_busy = 1 if kind == "tx_data" else 0
        if not last:
            return
        self.tags += 1
        if kind == "tx_data":
            frame, _ = detail
            frame[1] -= 1
        elif kind == "tx_desc":
            self.tx_queue.returned(detail)
        else:
            self.rx_queue.returned(detail)

    # Transmit DMA and link
    def tx_dma(self):
        if not self.tx_enabled or self.tx_piece:
            return
        kind = self.tx_queue.head()
        if kind is None:
            return
        self.tx_queue.take()
        if kind == "link":
            return
        size = self.sim.config["size"]
        if self.tx_open is None:
            self.tx_open = [0, 0, False]
            self.tx_frames.append(self.tx_open)
        self.tx_piece_count += 1
        last = self.tx_piece_count % self.pieces_per_frame == 0
        self.tx_piece = {"requests": collections.deque(requests(self.tx_address, size)),
                         "frame": self.tx_open, "last": last}
        self.tx_address += size
        self.tx_open[0] += size
        if last:
            self.tx_open = None

    def tx_link(self):
        self.tx_budget += self.link_rate
        if self.tx_words_left:
            if self.tx_budget < 8:
                return
            self.tx_budget -= 8
            self.tx_words_left -= 1
            self.tx_buffer_used -= 8
            if self.tx_words_left == 0:
                self.tx_buffer_used += self.tx_pad
                self.sim.schedule(RRDY_LOOP, self.tx_rrdy)
            return
        self.tx_budget = min(self.tx_budget, 8)
        if not self.tx_frames or self.tx_credit == 0:
            return
        frame = self.tx_frames[0]
        if not frame[2] or frame[1]:
            return
        self.tx_frames.popleft()
        self.tx_credit -= 1
        words = -(-(frame[0] + 4) // 8)
        self.tx_pad = words * 8 - frame[0]
        self.tx_words_left = words
        if self.sim.measuring:
            self.tx_bytes += frame[0] + 4

    def tx_rrdy(self):
        self.tx_credit += 1

    # Receive link, DMA and completions
    def rx_link(self):
        self.rx_budget += self.link_rate
        if self.rx_arrival_left:
            if self.rx_budget < 8:
                return
            self.rx_budget -= 8
            self.rx_arrival_left -= 1
            if self.rx_arrival_left == 0:
                self.rx_waiting.append(self.rx_frame_bytes)
            return
        self.rx_budget = min(self.rx_budget, 8)
        if self.rx_credit:
            self.rx_credit -= 1
            self.rx_arrival_left = -(-(self.rx_frame_bytes + 4) // 8)

    def rx_dma(self):
        if self.rx_waiting and not self.rx_writes:
            kind = self.rx_queue.head()
            if kind == "link":
                self.rx_queue.take()
            elif kind == "data":
                self.rx_queue.take()
                length = self.rx_waiting.popleft()
                parts = requests(self.rx_address, length)
                self.rx_address += self.sim.config["size"]
                frame = [len(parts), len(parts), length]
                self.rx_frames.append(frame)
                for address, size in parts:
                    self.rx_writes.append((frame, beats(address, size)))
        if not self.write_credits or not self.write_tags:
            return
        if self.rx_frames and not self.rx_compl_busy:
            frame = self.rx_frames[0]
            if frame[0] == 0 and frame[1] == 0:
                self.rx_compl_busy = True
                self.write_request(("compl", frame), 1)
                return
        if self.rx_writes:
            frame, count = self.rx_writes.popleft()
            self.write_request(("data", frame), count)
            frame[0] -= 1

    def write_request(self, detail, count):
        self.write_credits -= 1
        self.write_tags -= 1
        self.sim.write_queue.append((self.sim.now + REQ_TO_QUEUE, self, detail, count))

    def write_done(self, detail):
        self.write_tags += 1
        kind, frame = detail
        if kind == "data":
            frame[1] -= 1
            return
        self.rx_frames.popleft()
        self.rx_compl_busy = False
        if self.sim.measuring:
            self.rx_bytes += frame[2] + 4
        self.sim.schedule(RRDY_LOOP, self.rx_rrdy)

    def rx_rrdy(self):
        self.rx_credit += 1



# ------------------------------------------------------------------------------
# Top and host memory
# ------------------------------------------------------------------------------

class Simulation:
    def __init__(self, config):
        self.config = config
        self.now = 0
        self.measuring = False
        self.events = collections.defaultdict(list)
        self.read_queue = [collections.deque() for _ in range(config["ports"])]
        self.write_queue = collections.deque()
        self.ports = [Port(n, self) for n in range(config["ports"])]
        self.read_pointer = 0
        self.memory_reads = collections.deque()   # ready time, port, kind, detail, beats
        self.current_read = None
        self.return_credits = [STAGING] * config["ports"]
        self.w_fifo = 0
        self.w_reserved = 0
        self.w_slot_free = 0
        self.w_fifo_writes = collections.deque()   # beats left, port, detail

    def schedule(self, delay, action, *args):
        self.events[self.now + delay].append((action, args))

    def return_credit(self, port):
        self.return_credits[port.number] += 1

    def grant_read(self):
        ports = len(self.ports)
        for offset in range(ports):
            number = (self.read_pointer + offset) % ports
            queue = self.read_queue[number]
            if queue and queue[0][0] <= self.now:
                _, port, kind, detail, count = queue.popleft()
                self.schedule(CREDIT_BACK, self.read_credit, port)
                self.memory_reads.append(
                    (self.now + GRANT_TO_AR + READ_LATENCY, port, kind, detail, count))
                self.read_pointer = (number + 1) % ports
                return

    @staticmethod
    def read_credit(port):
        port.read_credits += 1

    def r_channel(self):
        if self.current_read is None:
            if not self.memory_reads or self.memory_reads[0][0] > self.now:
                return
            _, port, kind, detail, count = self.memory_reads.popleft()
            self.current_read = [port, kind, detail, count]
        port, kind, detail, count = self.current_read
        if self.return_credits[port.number] == 0:
            return
        self.return_credits[port.number] -= 1
        last = count == 1
        self.schedule(R_TO_STAGING, port.beat_arrives, kind, detail, last)
        if last:
            self.current_read = None
        else:
            self.current_read[3] -= 1

    def grant_write(self):
        if not self.write_queue or self.write_queue[0][0] > self.now:
            return
        _, port, detail, count = self.write_queue[0]
        if self.w_fifo + self.w_reserved + count > W_FIFO:
            return
        # Beats of different writes never overlap on the gather chain, and a
        # partition's next write leaves one idle cycle after its last beat.
        start = max(self.now + GRANT_TO_W, self.w_slot_free, port.w_free)
        self.write_queue.popleft()
        self.w_reserved += count
        self.w_slot_free = start + count
        port.w_free = start + count + 1
        self.schedule(CREDIT_BACK, self.write_credit, port)
        for beat in range(count):
            self.schedule(start - self.now + beat, self.w_arrives,
                          port, detail, beat == count - 1)

    @staticmethod
    def write_credit(port):
        port.write_credits += 1

    def w_arrives(self, port, detail, last):
        self.w_reserved -= 1
        self.w_fifo += 1
        self.w_fifo_writes.append((port, detail, last))

    def w_channel(self):
        if not self.w_fifo or self.now % WREADY_PERIOD < WREADY_LOW:
            return
        port, detail, last = self.w_fifo_writes.popleft()
        self.w_fifo -= 1
        if last:
            self.schedule(WRITE_LATENCY + B_TO_PORT, port.write_done, detail)

    def cycle(self):
        for action, args in self.events.pop(self.now, ()):
            action(*args)
        self.r_channel()
        self.w_channel()
        self.grant_read()
        self.grant_write()
        for port in self.ports:
            port.drain()
            port.tx_dma()
            port.rx_dma()
            port.issue_reads()
            port.tx_link()
            port.rx_link()
        self.now += 1

    def run(self, warmup, window):
        while self.now < warmup:
            self.cycle()
        self.measuring = True
        while self.now < warmup + window:
            self.cycle()
        tx = [port.tx_bytes / window for port in self.ports if port.tx_enabled]
        rx = [port.rx_bytes / window for port in self.ports]
        return (min(tx) if tx else None), min(rx)


def run_case(config):
    simulation = Simulation(config)
    tx, rx = simulation.run(config["warmup"], config["window"])
    return config, tx, rx


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--ports", type=int, default=8)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--window", type=int, default=40000)
    parser.add_argument("--depths", default="2,4,8")
    parser.add_argument("--sizes", default="256,512,1024,2048,4096")
    parser.add_argument("--links", default="2,4,8,16,none")
    parser.add_argument("--link-rate", type=float, default=3.2,
                        help="bytes a cycle that each link takes and offers")
    parser.add_argument("--plain", action="store_true",
                        help="plain LINK with squash, for comparison")
    args = parser.parse_args()

    cases = []
    for depth in map(int, args.depths.split(",")):
        for size in map(int, args.sizes.split(",")):
            for link in args.links.split(","):
                cases.append({
                    "ports": args.ports, "depth": depth, "size": size,
                    "link_every": None if link == "none" else int(link),
                    "plain": args.plain, "link_rate": args.link_rate, "warmup": args.warmup, "window": args.window,
                })

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_case, cases)

    mode = "plain LINK" if args.plain else "LINK delayed 8 positions"
    print(f"Sustained link rate per port, GB/s, slowest of {args.ports} ports, "
          f"links at {args.link_rate} GB/s, {mode}")
    print("A rate within 2% of the link rate is marked as line rate (*).")
    print(f"{'depth':>5} {'size':>5} {'LINK every':>10} {'tx':>7} {'rx':>7}")
    floor = 0.98 * args.link_rate
    for config, tx, rx in results:
        link = "none" if config["link_every"] is None else str(config["link_every"])
        tx_text = "n/a" if tx is None else f"{tx:.2f}" + ("*" if tx >= floor else " ")
        rx_text = f"{rx:.2f}" + ("*" if rx >= floor else " ")
        print(f"{config['depth']:>5} {config['size']:>5} {link:>10} {tx_text:>7} {rx_text:>7}")


if __name__ == "__main__":
    main()
