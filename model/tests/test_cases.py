import tempfile
import unittest
from pathlib import Path

from model import gen_cases

FILES = ("in.hex", "out.hex", "cfg.hex", "disp.hex", "dispmask.hex")


class CommittedCasesTest(unittest.TestCase):
    def test_regenerated_cases_match(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name in gen_cases.CASES:
                with self.subTest(case=name):
                    gen_cases.build_case(name, Path(scratch) / name)
                    for file_name in FILES:
                        fresh = (Path(scratch) / name / file_name).read_bytes()
                        committed = (gen_cases.CASES_DIR / name / file_name).read_bytes()
                        self.assertTrue(fresh == committed, f"{name}/{file_name} is out of date")

    def test_configuration(self):
        lines = (gen_cases.CASES_DIR / "framing" / "cfg.hex").read_text().splitlines()
        self.assertEqual(lines[0], gen_cases.HEADER.strip())
        config = [int(line, 16) for line in lines[1:]]
        self.assertEqual(config, [8192, 8192, 1, 0x0100, 7114, 3, 0, 2])


if __name__ == "__main__":
    unittest.main()
