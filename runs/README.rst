Runs
====

One row per run that reached a stage worth recording. Setup slack is at the
slow corner in ``func`` with 5% OCV and 0.25 ns setup uncertainty, and
hold slack the worst of the slow and fast corners; placement figures use
ideal clocks and wires estimated from placement, and routed figures the
flow's own extraction unless the run is a sign-off run.
Area is the standard-cell area after that stage, with the die in
parentheses. A dash marks a figure the stage doesn't give, "open" a check
that had not finished, and "pass" a slack that passed in a sign-off run
whose report had not been written yet. The rows of release 1.6's
metal-only change (eco-ch-1 to eco-ch-3, release-22 to release-24) are the changed
levels (``rudp_channel_eco`` and so on) under their base level's name.

======================= =============== ========== ====== ====== ======= ======== ==== ===================
Run                     Level           Stage      WNS ns TNS ns Hold ns Overflow DRC  Area um2 (die)
======================= =============== ========== ====== ====== ======= ======== ==== ===================
place-1 (cd5f7e3)       rudp_channel    placement  +0.40  0      —       —        —    —
place-1 (cd5f7e3)       rudp_sender     placement  +0.80  0      —       —        —    —
place-2 (3b4de3f)       rudp_channel    placement  +0.49  0      —       —        —    214,132 (1,097,222)
place-2 (3b4de3f)       rudp_sender     placement  +0.86  0      —       —        —    — (6,672,932)
flat-1 (be4383f)        flat            placement  +0.25  0      −0.653  —        —    —
route-1 (7b7161a)       rudp_channel    clock tree +0.250 0      +0.032  —        —    —
route-1 (7b7161a)       rudp_channel    global rt  +0.254 0      +0.059  0        —    —
route-1 (7b7161a)       rudp_channel    final      +0.269 0      +0.055  0        0    245,710 (1,098,200)
route-1 (7b7161a)       rudp_sender     clock tree +1.333 0      +0.100  —        —    —
route-1 (7b7161a)       rudp_sender     global rt  +1.373 0      +0.100  0        —    —
route-1 (7b7161a)       rudp_sender     final      +1.249 0      +0.062  0        0    — (6,672,932)
signoff-ch-2 (1c94f7c)  rudp_channel    sign-off   +0.252 0      +0.055  —        0    245,710 (1,098,236)
signoff-top-3 (9df1db9) rudp_sender     sign-off   +1.139 0      +0.068  —        open 180,197 (6,678,815)
signoff-top-4 (adba134) rudp_sender     sign-off   pass   0      pass    —        open 180,197 (6,678,815)
rebuild-1 (adba134)     both            final      —      —      —       —        —    —
antenna-1 (adba134)     both            final      —      —      —       —        —    —
flat-2 (9df1db9)        flat            sign-off   +0.417 0      +0.068  —        —    —
signoff-top-5 (ad10203) rudp_sender     sign-off   pass   0      pass    —        open 180,197 (6,678,815)
rowcut-1 (7bb4305)      rudp_sender     final      +1.066 0      +0.048  0        0    — (6,678,815)
signoff-top-6 (7bb4305) rudp_sender     sign-off   +0.925 0      +0.083  —        0    182,835 (6,678,815)
flat-3 (7bb4305)        flat            sign-off   +0.417 0      +0.030  —        —    —
rebuild-2 (7bb4305)     both            final      —      —      —       —        —    —
handoff-1 (84d6e91)     both            hand-off   —      —      —       —        —    —
eco-1 (f828b4e)         rudp_sender     final      +1.261 0      +0.056  0        0    189,414 (6,678,815)
signoff-ch-3 (f828b4e)  rudp_channel    sign-off   +0.251 0      +0.055  —        0    245,730 (1,098,236)
signoff-top-7 (f828b4e) rudp_sender     sign-off   +0.860 0      +0.102  —        0    189,414 (6,678,815)
release-1 (32c457e)     rudp_channel    sign-off   +0.251 0      +0.055  —        0    245,730 (1,098,236)
release-1 (32c457e)     rudp_sender     sign-off   +0.860 0      +0.102  —        0    189,414 (6,678,815)
release-1 (32c457e)     flat            sign-off   +0.417 0      +0.095  —        —    —
station-1 (3f82667)     rudp_sender     final      +1.255 0      +0.074  0        0    —
release-2 (3f82667)     rudp_channel    sign-off   +0.251 0      +0.055  —        0    245,730 (1,098,236)
release-2 (3f82667)     rudp_sender     sign-off   +1.289 0      +0.106  —        0    184,450 (6,678,815)
release-2 (3f82667)     flat            sign-off   +0.417 0      +0.095  —        —    —
antenna-2 (3f82667)     both            final      —      —      —       —        0    —
ch-1018 (e55bf88)       rudp_channel    global rt  +0.134 0      —       30       —    — (1,096,778)
ch-1011 (e55bf88)       rudp_channel    global rt  +0.164 0      —       37       —    — (1,096,663)
corner-1 (e55bf88)      rudp_sender     global rt  failed —      —       32,604   —    — (5,911,596)
columns-1 (e55bf88)     rudp_sender     global rt  failed —      —       58,859   —    — (5,911,596)
columns-2 (e55bf88)     rudp_sender     global rt  failed —      —       24,012   —    — (5,911,596)
corner-2 (01949b8)      rudp_sender     final      +0.565 0      +0.079  3,337    0    191,849 (5,911,596)
trial-ch (01949b8)      rudp_channel    sign-off   +0.089 0      +0.064  —        0    248,370 (1,096,778)
trial-top (01949b8)     rudp_sender     sign-off   +0.308 0      +0.074  —        open 191,849 (5,911,596)
trial-flat (01949b8)    flat            sign-off   +0.309 0      +0.074  —        —    —
scan-0 (57105bd)        rudp_channel    sign-off   +0.251 0      +0.055  —        —    —
scan-0 (57105bd)        rudp_sender     sign-off   +1.289 0      +0.106  —        —    —
scan-0 (57105bd)        flat            sign-off   +0.417 0      +0.095  —        —    —
scan-1 (1a8174e)        rudp_channel    sign-off   +0.155 0      +0.053  —        —    —
scan-1 (1a8174e)        rudp_sender     sign-off   +0.908 0      +0.096  —        —    —
scan-1 (1a8174e)        flat            sign-off   +1.020 0      +0.092  —        —    —
scan-fix (8b30789)      rudp_sender     final      +0.999 0      +0.071  —        0    —
release-3 (4e7055a)     rudp_channel    sign-off   +0.113 0      +0.064  —        0    251,035 (1,096,778)
release-3 (4e7055a)     rudp_sender     sign-off   +0.646 0      +0.059  —        0    192,228 (5,911,596)
release-3 (4e7055a)     flat            sign-off   +0.646 0      −0.035  —        —    —
release-4 (8b30789)     rudp_channel    sign-off   +0.113 0      +0.064  —        0    251,035 (1,096,778)
release-4 (8b30789)     rudp_sender     sign-off   +0.634 0      +0.067  —        0    192,345 (5,911,596)
release-4 (8b30789)     flat            sign-off   +0.635 0      +0.067  —        —    —
scanen-0 (4871ed0)      rudp_channel    sign-off   +0.113 0      +0.064  —        —    251,035 (1,096,778)
scanen-0 (4871ed0)      rudp_sender     sign-off   +0.518 0      +0.106  —        —    202,257 (5,911,596)
scanen-0 (4871ed0)      flat            sign-off   +0.517 0      +0.082  —        —    —
scanen-1 (ae16b9d)      rudp_channel    sign-off   +0.181 0      +0.056  —        —    247,887 (1,096,778)
scanen-1 (ae16b9d)      rudp_sender     sign-off   −0.123 −0.123 +0.102  —        —    191,441 (5,911,596)
scanen-1 (ae16b9d)      flat            sign-off   −0.026 −0.026 +0.096  —        —    —
spares-0 (4871ed0)      rudp_channel    final      +0.184 0      +0.053  21       0    251,035 (1,096,778)
spares-0 (4871ed0)      rudp_sender     final      +0.962 0      +0.107  4,652    0    202,257 (5,911,596)
spares-1 (2165b32)      rudp_channel    final      +0.133 0      +0.051  23       0    254,664 (1,096,778)
spares-1 (2165b32)      rudp_sender     final      +0.801 0      +0.100  7,795    0    195,395 (5,911,596)
balance-eco (41b54b0)   rudp_sender     final      +0.996 0      +0.085  —        0    — (5,911,596)
cover-1 (d9d30e2)       rudp_sender     final      +0.524 0      +0.090  —        0    — (5,911,596)
balance-cts (d9d30e2)   rudp_sender     final      +0.749 0      +0.105  —        0    — (5,911,596)
release-5 (7761e10)     rudp_channel    sign-off   +0.180 0      +0.054  —        0    250,779 (1,096,778)
release-5 (7761e10)     rudp_sender     sign-off   +0.512 0      +0.095  —        0    199,038 (5,911,596)
release-5 (7761e10)     ECO'd top       sign-off   +0.512 0      +0.095  —        0    199,038 (5,911,596)
release-5 (7761e10)     flat            sign-off   +0.306 0      +0.095  —        —    —
eco-standin-1 (bff1d88) rudp_sender     ECO final  +0.999 0      +0.071  —        0    —
eco-mock-1 (bff1d88)    rudp_sender     ECO final  +0.705 0      +0.066  —        0    —
eco-base-1 (6107416)    rudp_sender     ECO final  +0.666 0      +0.056  —        0    —
eco-base-1 (6107416)    rudp_sender     sign-off   +0.817 0      +0.017  —        —    195,350 (5,911,596)
eco-base-2 (52a18a6)    rudp_sender     ECO final  +0.420 0      +0.095  —        0    —
eco-base-2 (52a18a6)    rudp_sender     sign-off   +0.512 0      +0.095  —        —    199,040 (5,911,596)
eco-base-2 (52a18a6)    flat            ECO final  +0.306 0      +0.095  —        —    —
base-13 (b5f1d06)       rudp_sender     sign-off   +0.533 0      +0.105  —        —    —
access-1 (da5333c)      rudp_channel    sign-off   +0.177 0      +0.053  —        —    —
access-1 (da5333c)      rudp_sender     sign-off   −0.177 −0.177 +0.104  —        —    —
access-iso (da5333c)    rudp_sender     final      +0.812 0      +0.076  —        0    —
access-2 (9b87fe0)      rudp_channel    sign-off   +0.177 0      +0.053  —        0    250,779 (1,096,778)
access-2 (9b87fe0)      rudp_sender     sign-off   +0.694 0      +0.104  —        0    197,483 (5,911,596)
release-6 (c251acc)     rudp_channel    sign-off   +0.260 0      +0.070  —        0    257,605 (1,096,778)
release-6 (c251acc)     rudp_sender     sign-off   +0.978 0      +0.075  —        0    203,062 (5,911,596)
int-3 (528105e)         rudp_sender     final      +0.992 0      +0.057  —        0    —
int-4 (2bb7e7a)         rudp_sender     final      +0.997 0      +0.029  —        0    —
int-4 (2bb7e7a)         rudp_sender     sign-off   +0.915 0      +0.046  —        —    —
int-4 (2bb7e7a)         flat            sign-off   +0.578 0      +0.046  —        —    —
release-7 (2bb7e7a)     rudp_channel    sign-off   +0.260 0      +0.070  —        0    257,605 (1,096,778)
release-7 (2bb7e7a)     rudp_sender     sign-off   +0.915 0      +0.046  —        0    203,603 (5,911,596)
int-5 (596f4c4)         rudp_sender     sign-off   +0.904 0      +0.077  —        —    —
int-5 (596f4c4)         flat            sign-off   +0.578 0      +0.077  —        —    —
release-8 (8adab86)     rudp_channel    sign-off   +0.260 0      +0.070  —        0    257,605 (1,096,778)
release-8 (8adab86)     rudp_sender     sign-off   +0.904 0      +0.077  —        0    203,643 (5,911,596)
release-8 (8adab86)     flat            sign-off   +0.578 0      +0.077  —        —    —
release-9 (6f80d5f)     rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-9 (6f80d5f)     rudp_sender     sign-off   +0.860 0      +0.065  —        0    206,377 (5,911,596)
release-9 (6f80d5f)     flat            sign-off   +0.578 0      +0.069  —        —    —
release-10 (32af997)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-10 (32af997)    rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
release-10 (32af997)    flat            sign-off   +0.578 0      +0.078  —        —    —
der-ch-1 (work tree)    rudp_channel_1k final      +0.125 0      +0.027  0        0    —
der-ch-3 (work tree)    rudp_channel_1k final      +0.235 0      +0.046  0        0    —
der-ch-4 (work tree)    rudp_channel_1k final      +0.169 0      +0.046  0        0    —
der-ch-6 (3e415e1)      rudp_channel_1k final      +0.164 0      +0.049  0        0    — (1,019,811)
der-top-1 (work tree)   rudp_sender_1k  placement  −0.75  −0.81  —       197%     —    — (5,594,621)
der-top-2 (9d14e6f)     rudp_sender_1k  global rt  +0.569 0      +0.057  0        —    —
der-top-2 (9d14e6f)     rudp_sender_1k  final      +0.274 0      +0.085  0        0    —
der-top-3 (165a769)     rudp_sender_1k  final      +0.114 0      +0.085  0        0    —
release-11 (ae3cbb8)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-11 (ae3cbb8)    rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
release-11 (ae3cbb8)    rudp_channel_1k sign-off   +0.177 0      +0.047  —        0    243,839 (1,019,811)
release-12 (bcfef0e)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-12 (bcfef0e)    rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
release-12 (bcfef0e)    flat            sign-off   +0.578 0      +0.078  —        —    —
release-12 (bcfef0e)    rudp_channel_1k sign-off   +0.177 0      +0.047  —        0    243,839 (1,019,811)
release-12 (bcfef0e)    rudp_sender_1k  sign-off   +0.029 0      +0.086  —        0    206,723 (5,594,621)
release-12 (bcfef0e)    flat 1K         sign-off   +0.029 0      +0.085  —        —    —
release-13 (521537d)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-13 (521537d)    rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
release-13 (521537d)    flat            sign-off   +0.578 0      +0.078  —        —    —
release-13 (521537d)    rudp_channel_1k sign-off   +0.177 0      +0.047  —        0    243,839 (1,019,811)
release-13 (521537d)    rudp_sender_1k  sign-off   +0.029 0      +0.086  —        0    206,723 (5,594,621)
release-13 (521537d)    flat 1K         sign-off   +0.029 0      +0.085  —        —    —
release-14 (13faa69)    rudp_channel    final      +0.302 0      +0.022  —        0    —
release-14 (13faa69)    rudp_channel_1k final      +0.105 0      +0.024  —        0    —
release-14 (13faa69)    rudp_sender     global rt  —      —      —       12,909   —    —
release-14 (13faa69)    rudp_sender     final      +0.644 0      +0.081  —        1504 — (5,911,596)
release-14 (13faa69)    rudp_sender_1k  global rt  —      —      —       10,468   —    —
release-14 (13faa69)    rudp_sender_1k  final      −1.158 −2.697 +0.084  —        668  — (5,594,621)
fifo-up (367ecbd)       rudp_sender     global rt  −1.37  —      —       9,288    —    —
routability (367ecbd)   rudp_sender     global rt  +0.08  —      —       10,887   —    —
both (367ecbd)          rudp_sender     final      +0.746 0      +0.036  7,307    0    —
release-15 (367ecbd)    rudp_sender     repair     —      —      —       —        2810 —
release-15 (367ecbd)    rudp_sender_1k  repair     —      —      —       —        519  —
release-16 (0836307)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-16 (0836307)    rudp_sender     sign-off   +0.443 0      +0.074  —        0    210,458 (5,911,596)
release-16 (0836307)    rudp_sender_1k  repair     failed —      —       —        —    —
release-17 (4ee5d08)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-17 (4ee5d08)    rudp_sender     sign-off   +0.443 0      +0.074  —        0    210,458 (5,911,596)
release-17 (4ee5d08)    flat            sign-off   +0.443 0      +0.076  —        —    —
release-17 (4ee5d08)    rudp_channel_1k sign-off   +0.044 0      +0.039  —        0    245,040 (1,019,811)
release-17 (4ee5d08)    rudp_sender_1k  repair     —      —      —       —        2880 —
balance-c (on r17)      rudp_sender     repair     +0.518 0      +0.055  —        0    —
derivative (on r17)     rudp_sender_1k  final      +0.310 0      −0.006  —        0    —
release-18 (d5db394)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-18 (d5db394)    rudp_sender     sign-off   +0.518 0      +0.066  —        0    212,597 (5,911,596)
release-18 (d5db394)    flat            sign-off   +0.518 0      +0.066  —        —    —
release-18 (d5db394)    rudp_sender_1k  final      +0.495 0      +0.084  —        0    —
release-19 (7c54654)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-19 (7c54654)    rudp_sender     sign-off   +0.518 0      +0.066  —        0    212,597 (5,911,596)
release-19 (7c54654)    flat            sign-off   +0.518 0      +0.066  —        —    —
release-19 (7c54654)    rudp_channel_1k sign-off   +0.044 0      +0.039  —        0    245,040 (1,019,811)
release-19 (7c54654)    rudp_sender_1k  sign-off   +0.523 0      +0.084  —        1    212,071 (5,594,621)
release-19 (7c54654)    flat 1k         sign-off   +0.139 0      +0.084  —        —    —
release-20 (61209be)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-20 (61209be)    rudp_sender     sign-off   +0.518 0      +0.066  —        0    212,597 (5,911,596)
release-20 (61209be)    flat            sign-off   +0.518 0      +0.066  —        —    —
release-20 (61209be)    rudp_channel_1k sign-off   +0.110 0      +0.048  —        0    245,120 (1,019,811)
release-20 (61209be)    rudp_sender_1k  sign-off   +0.794 0      +0.083  —        0    209,654 (5,594,621)
release-20 (61209be)    flat 1k         sign-off   +0.500 0      +0.068  —        —    —
release-21 (849c8c0)    rudp_channel    sign-off   +0.235 0      +0.034  —        0    257,902 (1,096,778)
release-21 (849c8c0)    rudp_sender     sign-off   +0.518 0      +0.066  —        0    212,597 (5,911,596)
release-21 (849c8c0)    flat            sign-off   +0.518 0      +0.066  —        —    —
release-21 (849c8c0)    rudp_channel_1k sign-off   +0.110 0      +0.048  —        0    245,120 (1,019,811)
release-21 (849c8c0)    rudp_sender_1k  sign-off   +0.794 0      +0.083  —        0    209,654 (5,594,621)
release-21 (849c8c0)    flat 1k         sign-off   +0.500 0      +0.068  —        —    —
eco-ch-1 (release 1.5)  rudp_channel    final      +0.307 0      +0.049  —        2    257,810 (1,096,778)
eco-ch-2 (release 1.5)  rudp_channel    sign-off   +0.251 0      +0.073  —        open 257,810 (1,096,778)
eco-ch-3 (release 1.5)  rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-22 (66ab41a)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-23 (8d633b5)    rudp_channel    final      +0.307 0      +0.049  —        0    257,810 (1,096,778)
release-24 (ae04578)    rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
release-24 (ae04578)    rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
release-24 (ae04578)    flat            sign-off   +0.578 0      +0.078  —        —    —
release-24 (ae04578)    rudp_channel_1k sign-off   +0.177 0      +0.047  —        0    243,839 (1,019,811)
release-24 (ae04578)    rudp_sender_1k  sign-off   +0.029 0      +0.086  —        0    206,724 (5,594,621)
release-24 (ae04578)    flat 1k         sign-off   +0.029 0      +0.085  —        —    —
base-24 (5fa23e8)       rudp_channel    sign-off   +0.251 0      +0.073  —        0    257,810 (1,096,778)
base-24 (5fa23e8)       rudp_sender     sign-off   +1.070 0      +0.069  —        0    204,222 (5,911,596)
base-24 (5fa23e8)       rudp_channel_1k sign-off   +0.177 0      +0.047  —        0    243,839 (1,019,811)
base-24 (5fa23e8)       rudp_sender_1k  sign-off   +0.029 0      +0.086  —        0    206,724 (5,594,621)
======================= =============== ========== ====== ====== ======= ======== ==== ===================

Records
-------

* ``first_synthesis.rst``: cell counts of both levels and the choice of
  ``WINDOW_SLOTS``.
* ``first_placement.rst``: placed timing of both levels and the outlines.
* ``flat_estimate.rst``: the first flat timing across both levels.
* ``back_end.rst``: clock trees, routing and GDS of both levels.
* ``signoff_rudp_channel.rst``: the partition's sign-off runs.
* ``signoff_rudp_sender.rst``: the top's sign-off runs.
* ``flat_routed.rst``: flat timing of the routed levels with their
  sign-off parasitics.
* ``antenna_strict.rst``: the kit's antenna deck without its diode
  credit on both final GDS files, and on a top without its diodes.
* ``clean_rebuild.rst``: both layouts rebuilt from a clean clone and
  compared with the signed-off build.
* ``row_cuts.rst``: the top's rows cut every 250 um, which brought the
  kit's NWell and latch-up decks on the top from hours to minutes.
* ``handoff_views.rst``: ``make handoff``, its views of both levels, how
  each was read back, and the gaps that the read-backs showed.
* ``eco_stage.rst``: the post-route repair stage and the hold margin of
  the top's input registers (run eco-1).
* ``bus_stations.rst``: the bus stations held midway across their buses
  (runs release-1 and station-1).
* ``release.rst``: the release run, one clean ``make signoff`` of both
  levels with every project check (runs release-1 and release-2).
* ``release_1_1.rst``: the release runs of release 1.1 (release-3, which
  failed flat timing of ``scan_en``, and release-4), with a table against
  release-2.
* ``compact_outline.rst``: the trials that chose the partition's width and
  the place of the FIFO macros for release 1.1 (runs ch-1018 to corner-2),
  and the fixes to the floorplan that they showed.
* ``scan_enable.rst``: ``scan_en`` timed in scan shift at both levels and
  flat, with its budget, slack and insertion delay (runs scan-0 and
  scan-1). Only sign-off's timing group ran in these runs.
* ``scan_enable_tree.rst``: ``scan_en``'s buffer tree planned at
  placement and kept as built, with the cause of release-4's 41 levels
  (runs scanen-0 and scanen-1). Only sign-off's slack, electrical and
  clocks checks ran, and the top failed setup and capacitance on
  functional paths.
* ``spare_cells.rst``: the spare clusters of both levels and the 16 kept
  revision cells, against the same RTL built without them (runs spares-0
  and spares-1), with sign-off's logic, placement, electrical, clock and
  gate simulation groups.
* ``clock_balance.rst``: where the partitions' registers fall behind the
  top's, the buffers that balance them at the tree and after routing,
  and the top's TopMetal2 wires over ``u_channel1`` (runs balance-eco,
  cover-1 and balance-cts, on release-4's top; not signed off).
* ``metal_eco.rst``: the metal-only ECO of the top, on release-4's top
  and a mock base with spare cells, then the release 1.2.1 edit on two
  builds of release 1.2's base with sign-off's logic, layout and timing
  groups and the project's checks, and the router left to itself against
  every other net held (runs eco-standin-1, eco-mock-1, eco-base-1,
  eco-base-2 and eco-free-1).
* ``release_1_2.rst``: run release-5, which signed off release 1.2 at
  both levels and the metal-only change of release 1.2.1, against
  release-4.
* ``power_analysis.rst``: release-5's workload power by class, unit and
  register group at both levels, the groups that hold on most cycles, the
  SRAM ports' enables, insertion delay and clock power, the starting
  point of release 1.3.
* ``clock_gating.rst``: clock gate clones after placement, the per-gate
  report, the ungated registers and the insertion delay of both levels,
  with every gate cloned and with clones only where an enable is short of
  time (runs p6-base, p6-clone-all, p6-slack, p6-gating, p6-clone-all-2
  and p6-clone-all-top, with sign-off's timing, clock and power groups and
  its logic groups on a partition with clones).
* ``spare_access.rst``: the spare and revision pins kept clear of other
  nets' Metal2 at both levels, the check that counts them on release-5
  and on the new builds, and the top's setup margin in the post-route
  repair (runs base-13, access-1, access-iso and access-2).
* ``power_rtl_channel.rst`` and ``power_rtl_top.rst``: the register
  enables of the partition and of the top's own units, per register
  group, with their power, slack and enable mutants (runs pw-channel-1
  to pw-channel-3, ref-main and pw-top).
* ``transition_limits.rst``: the data and clock path transition limits,
  the ``scan_en`` tree under the data limit, flat timing at the typical
  corner and the clock slew check's new bad case (runs g1-limits-1 to
  g1-limits-10).
* ``release_1_3.rst``: runs release-6 and release-7, which failed on
  ``test_mode``'s slew and on a clock net routed again, and release-8,
  which signed off release 1.3, against release-5.
* ``clock_balance_1_4.rst``: the trace of release 1.3's clock offsets
  between the levels and through the top's gates, their causes, and the
  balance step of release 1.4 (trials balance-1 to balance-12, on the
  work tree; balance-6 and balance-8 with sign-off's timing group).
* ``release_1_4.rst``: run release-9, which failed the clock slew check
  on a trunk wire, and release-10, which signed off release 1.4, against
  release-8.
* ``derivative_1_5.rst``: the 1K derivative's first layouts, the SRAM
  clock's lead (trials der-ch-1 to der-ch-6), the top's congestion,
  clock spread and fix stage (der-top-1 to der-top-3), and release 1.4
  built again from the changed sources.
* ``release_1_5.rst``: run release-11, stopped with two slew misses left
  at the derivative's top, release-12, which signed off release 1.5 but
  whose hand-off failed its library check, and release-13, with the
  SRAM layouts' own cell names, which signed off and handed off release
  1.5.
* ``release_1_6.rst``: the acknowledgment rule after a core reset laid
  out again in both products: release-14, whose tops' repair after routing
  could not route its changes under the FIFO macros, the trials on that
  repair and on the top's placement (fifo-up, routability, both), release-15
  and release-16, which each stopped at a top's repair, release-17, the
  trials on the clock balance of release 1.4's top and on the derivative's
  FIFO placement, release-18, release-19, release-20, whose derivative
  passed sign-off at both levels and whose hand-off met a model gap, and
  release-21, whose layouts passed sign-off and missed the clock balance;
  then the mend in metal on release 1.5's levels, the edit's trials
  (eco-ch-1 to eco-ch-3), release-22, stopped for a finding of the
  change's review, release-23, whose partition's change failed the
  routed-log check, release-24, which signed off release 1.6, and base-24,
  the sign-off of its base levels on the same build.
* ``sram_power.rst``: why the derivative drew more power than estimated,
  and both products' power with each SRAM access counted once
  (``make macro-power`` on release-12 and release-13).
