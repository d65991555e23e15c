# ============================================================================
# test_sbt_model.py : unit tests of the reference model
# ============================================================================

import json
import unittest
from pathlib import Path

import sbt_model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LOW_16 = 0xFFFF


def case_files():
    return sorted(CASES.glob("model_*.json")) + sorted(CASES.glob("protocol_*.json"))


class TagTests(unittest.TestCase):

    def test_newer(self):
        self.assertTrue(sbt_model.tag_newer(1, 0))
        self.assertTrue(sbt_model.tag_newer(0, 255))
        self.assertTrue(sbt_model.tag_newer(127, 0))
        self.assertFalse(sbt_model.tag_newer(128, 0))
        self.assertFalse(sbt_model.tag_newer(0, 128))
        self.assertFalse(sbt_model.tag_newer(5, 5))

    def test_outcomes(self):
        self.assertEqual(sbt_model.compare_tags(7, 7), "deliver")
        self.assertEqual(sbt_model.compare_tags(8, 7), "drop_batch")
        self.assertEqual(sbt_model.compare_tags(6, 7), "drop_header")
        self.assertEqual(sbt_model.compare_tags(0, 128), "drop_header")
        self.assertEqual(sbt_model.compare_tags(128, 0), "drop_header")


class LocationTests(unittest.TestCase):

    def test_run_table(self):
        self.assertEqual(sbt_model.run_location(0), [0, 0])
        self.assertEqual(sbt_model.run_location(7), [3, 1])
        self.assertEqual(sbt_model.run_location(511), [3, 127])
        self.assertEqual(sbt_model.run_location(512), [0, 0])

    def test_prefetch_buffers(self):
        self.assertEqual(sbt_model.prefetch_location(5), [1, 1])
        self.assertEqual(sbt_model.prefetch_location(255), [3, 63])
        self.assertEqual(sbt_model.prefetch_location(257), [1, 0])


class InputTests(unittest.TestCase):

    def test_tag_change_inside_batch(self):
        case = {"engines": {"0": [
            {"tag": 1, "mask": 1, "lanes": [[0, 0, 5]]},
            {"tag": 2, "mask": 1, "last": True, "lanes": [[0, 0, 6]]}]}}
        with self.assertRaises(sbt_model.ModelError):
            sbt_model.run_case(case)

    def test_carry_never_exceeds_one_run(self):
        beats = []
        prim = 0
        for index in range(64):
            lanes = [[0, 0, prim + 2 * lane] for lane in range(4)]
            prim += 8
            beats.append({"tag": index // 3, "mask": 15, "last": index % 3 == 2,
                          "lanes": lanes})
        engine = sbt_model.Engine(0)
        for beat in beats:
            engine.capture(beat)
            self.assertLessEqual(engine.waiting_writes, 1)


class HeaderTests(unittest.TestCase):

    def follow(self, engines, headers):
        case = {"engines": engines, "headers": headers}
        return sbt_model.run_case(case)

    def test_repeated_header_on_empty_engine(self):
        result = self.follow(
            {"0": [{"tag": 7, "mask": 1, "last": True, "lanes": [[1, 1, 70]]}],
             "2": [{"tag": 3, "mask": 1, "last": True, "lanes": [[2, 2, 30]]}]},
            [[0, 7], [0, 7], [2, 3]])
        self.assertIsNone(result["waiting_header"])
        self.assertEqual(result["delivered"], [[0, 7], [2, 3]])
        self.assertEqual(result["header_drops"], 1)
        self.assertEqual(result["error"], 1 << sbt_model.ERROR_HEADER_DROP_BIT)

    def test_repeated_header_before_next_batch(self):
        result = self.follow(
            {"0": [{"tag": 7, "mask": 1, "last": True, "lanes": [[1, 1, 70]]},
                   {"tag": 8, "mask": 1, "last": True, "lanes": [[1, 1, 80]]}]},
            [[0, 7], [0, 7], [0, 8]])
        self.assertEqual(result["delivered"], [[0, 7], [0, 8]])
        self.assertEqual(result["header_drops"], 1)
        self.assertEqual(result["drops"], [0, 0, 0, 0])

    def test_header_of_earlier_batch_dropped(self):
        result = self.follow(
            {"0": [{"tag": 7, "mask": 1, "last": True, "lanes": [[1, 1, 70]]},
                   {"tag": 8, "mask": 1, "last": True, "lanes": [[1, 1, 80]]}]},
            [[0, 7], [0, 8], [0, 7]])
        self.assertIsNone(result["waiting_header"])
        self.assertEqual(result["delivered"], [[0, 7], [0, 8]])
        self.assertEqual(result["header_drops"], 1)

    def test_older_header_on_empty_engine(self):
        # Engine 0 holds no batch after tag 0, so the older headers (255 and
        # 200) would wait forever if they were compared with its next batch.
        result = self.follow(
            {"0": [{"tag": 0, "mask": 1, "last": True, "lanes": [[1, 1, 70]]}],
             "3": [{"tag": 0, "mask": 1, "last": True, "lanes": [[2, 2, 30]]}]},
            [[0, 0], [0, 255], [0, 200], [3, 0]])
        self.assertIsNone(result["waiting_header"])
        self.assertEqual(result["delivered"], [[0, 0], [3, 0]])
        self.assertEqual(result["header_drops"], 2)
        self.assertEqual(result["error"], 1 << sbt_model.ERROR_HEADER_DROP_BIT)

    def test_stale_window(self):
        # Against last delivered tag 10: 137 is newer and waits for its batch,
        # 138 is at the distance of 128 and 139 is older, so both are dropped.
        batch = {"0": [{"tag": 10, "mask": 1, "last": True, "lanes": [[1, 1, 70]]}]}
        for tag, dropped in ((137, False), (138, True), (139, True), (9, True), (11, False)):
            with self.subTest(tag=tag):
                result = self.follow(batch, [[0, 10], [0, tag]])
                self.assertEqual(result["header_drops"], int(dropped))
                self.assertEqual(result["waiting_header"], None if dropped else 1)


class CaseTests(unittest.TestCase):

    def test_cases_present(self):
        self.assertTrue(case_files(), f"no model cases in {CASES}")

    def test_cases(self):
        for path in case_files():
            with self.subTest(case=path.name):
                case = json.loads(path.read_text())
                self.check(case["expect"], sbt_model.run_case(case))

    def check(self, expect, result):
        for key, value in expect.items():
            if key == "engines":
                for index, fields in value.items():
                    summary = result["engines"][index]
                    for name, expected in fields.items():
                        self.assertEqual(summary[name], expected, f"engine {index} {name}")
            elif key == "raster":
                self.check_raster(value, result["raster"])
            else:
                self.assertEqual(result[key], value, key)

    def check_raster(self, expect, beats):
        self.assertEqual(len(beats), len(expect), "raster beats")
        for number, (wanted, beat) in enumerate(zip(expect, beats)):
            self.assertEqual(beat["mask"], wanted["mask"], f"beat {number} mask")
            self.assertEqual(beat["undefined"], wanted.get("undefined", []),
                             f"beat {number} undefined lanes")
            lanes = [lane for lane in range(4) if wanted["mask"] >> lane & 1]
            self.assertEqual(len(lanes), len(wanted["ids"]), f"beat {number} lane count")
            for lane in range(4):
                if lane not in lanes:
                    self.assertEqual((beat["draw"][lane], beat["inst"][lane], beat["prim"][lane]),
                                     (0, 0, 0), f"beat {number} clear lane {lane}")
            for lane, (draw, instance, prim) in zip(lanes, wanted["ids"]):
                got_prim = beat["prim"][lane]
                if lane in beat["undefined"]:
                    got_prim &= LOW_16
                    prim &= LOW_16
                self.assertEqual((beat["draw"][lane], beat["inst"][lane], got_prim),
                                 (draw, instance, prim), f"beat {number} lane {lane}")


if __name__ == "__main__":
    unittest.main()
