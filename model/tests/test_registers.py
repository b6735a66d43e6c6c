# ----------------------------------------------------------------------------
# test_registers.py  register map of the stream model
# ----------------------------------------------------------------------------

import unittest

from model.imd_model import (CONFIG_RESET, REG_CONFIG, REG_ID, REG_STATUS, REG_THRESH, RESP_OKAY,
                             RESP_SLVERR, THRESH_RESET, MonarchModel)


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.model = MonarchModel(lanes=8)

    def test_identification(self):
        self.assertEqual(self.model.register_read(REG_ID), (0x00010008, RESP_OKAY))

    def test_reset_values(self):
        self.assertEqual(self.model.register_read(REG_CONFIG), (CONFIG_RESET, RESP_OKAY))
        self.assertEqual(self.model.register_read(REG_THRESH), (THRESH_RESET, RESP_OKAY))
        self.assertEqual(self.model.register_read(REG_STATUS), (0, RESP_OKAY))
        for address in range(0x20, 0x40, 4):
            self.assertEqual(self.model.register_read(address), (0, RESP_OKAY))

    def test_byte_strobes_and_unused_bits(self):
        self.assertEqual(self.model.register_write(REG_THRESH, 0xFFFFF123, 0b0001), RESP_OKAY)
        self.assertEqual(self.model.register_read(REG_THRESH)[0], 0x223)
        self.model.register_write(REG_THRESH, 0xFFFFFFFF, 0b1110)
        self.assertEqual(self.model.register_read(REG_THRESH)[0], 0xF23)

    def test_low_address_bits_ignored(self):
        self.model.register_write(REG_CONFIG + 3, 0x0A5)
        self.assertEqual(self.model.register_read(REG_CONFIG + 1)[0], 0x0A5)

    def test_read_only_write_is_ignored(self):
        self.assertEqual(self.model.register_write(REG_ID, 0), RESP_OKAY)
        self.assertEqual(self.model.register_write(0x020, 5), RESP_OKAY)
        self.assertEqual(self.model.register_read(0x020), (0, RESP_OKAY))

    def test_unmapped_addresses(self):
        for address in (0x010, 0x01C, 0x040, 0xFFC):
            with self.subTest(address=address):
                self.assertEqual(self.model.register_read(address), (0, RESP_SLVERR))
                self.assertEqual(self.model.register_write(address, 1), RESP_SLVERR)

    def test_config_reset_alone(self):
        self.model.register_write(REG_CONFIG, 0)
        self.model.register_write(REG_THRESH, 0)
        self.model.reset_config()
        self.assertEqual(self.model.register_read(REG_CONFIG)[0], CONFIG_RESET)
        self.assertEqual(self.model.register_read(REG_THRESH)[0], THRESH_RESET)


if __name__ == "__main__":
    unittest.main()
