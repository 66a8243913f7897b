#include "dpi/aoip_dpi.h"
#include "unit_test.h"

TEST(dpi_words) {
  aoip_setup(1, 0);
  CHECK_EQ(aoip_flow_word(2, 3), 0x03020100);  // channels 16 to 19 taken modulo 16
  CHECK_EQ(aoip_flow_word(256, 0), 0);
  CHECK_EQ(aoip_flow_word(0, 10), 0);
  aoip_setup(0, 0);
  CHECK_EQ(aoip_flow_word(2, 3), 0x13121110);
  CHECK_EQ(aoip_flow_word(129, 0), 0x00080603);
  CHECK_EQ(aoip_port_word(0, 0), 0x0200);
  CHECK_EQ(aoip_port_word(1, 2), int(0xc0a80a02));
  CHECK_EQ(aoip_sample(259, (1ll << 32) + 2), 0x033c6e);
}

TEST(dpi_bad_frame_counts) {
  aoip_setup(0, 0);
  aoip_tick(480000, 1000000, 0);
  aoip_frame_begin(1, 2000000);
  for (int i = 0; i < 64; ++i) aoip_frame_byte(i, 2000000 + 8000 * i);
  CHECK(aoip_frame_end(2600000) >= 1);
  CHECK(aoip_finish(3000000) >= 1);
}
