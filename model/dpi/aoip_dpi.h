#pragma once

#ifdef __cplusplus
extern "C" {
#endif

void aoip_setup(int variant, int trim_ppb);
int aoip_flow_word(int flow, int word);
int aoip_port_word(int port, int word);
int aoip_sample(int channel, long long mc);
void aoip_commit(long long t);
void aoip_tick(long long mc, long long t, int jump);
void aoip_audio(int valid, long long valid_from, long long t);
void aoip_frame_begin(int port, long long t);
void aoip_frame_byte(int value, long long t);
int aoip_frame_end(long long t);
int aoip_finish(long long t);

#ifdef __cplusplus
}
#endif
