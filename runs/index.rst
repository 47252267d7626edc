====
Runs
====

Every layout run that decided something is listed in the table below, with
the record that gives its cause and fix. The figures come from each stage's
summary report, with extracted parasitics from detailed route on. Setup and
hold are the worst over the slow and fast corners, overflow is tracks over
the adjusted capacity after global route, and DRC is the markers left by the
router. Figures on paths through the register files rest on their
typical-only views and are estimates.

=========  ======  ===========  ==========  ========  ========  =====  ========  ===  =========  =======
Run        Record  Level        Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Cell area  Cells
=========  ======  ===========  ==========  ========  ========  =====  ========  ===  =========  =======
syn-1      01      all          synthesis   -173      n/a       n/a    n/a       n/a  n/a        175,280
place-1    02      bce_bank     placement   -5.5      -37.1     n/a    n/a       n/a  5,559      46,349
place-1    02      bce_tracker  placement   +33.9     0         n/a    n/a       n/a  n/a        36,644
place-1    02      dunnart_bce  placement   -182      -1,055    n/a    155       n/a  n/a        6,066
bank-1     03      bce_bank     route       not met   n/a       n/a    12,755    813  n/a        n/a
bank-2     03      bce_bank     GDS         +37.9     0         +8.8   11,828    0    5,409.8    41,649
tracker-1  03      bce_tracker  GDS         +38.8     0         +6.2   2,776     0    5,349.8    37,395
top-1      04      dunnart_bce  clock tree  n/a       n/a       -105   n/a       n/a  n/a        n/a
top-2      04      dunnart_bce  route       +127.7    0         +7.0   52        69   1,147.9    9,187
top-3      04      dunnart_bce  route       +139.3    0         +12.3  52        0    1,127.0    9,259
bank-4     03      bce_bank     GDS         +47.6     0         +9.5   11,857    0    5,434.9    43,183
tracker-2  03      bce_tracker  GDS         +55.7     0         +11.0  2,874     0    5,360.5    37,514
bank-6     05      bce_bank     GDS         +38.5     0         +15.2  5,007     0    5,448.9    43,307
tracker-4  05      bce_tracker  GDS         +35.6     0         +12.7  3,066     0    5,396.9    37,669
top-6      05      dunnart_bce  GDS         +158.0    0         +11.0  411       0    1,164.1    9,419
make-4     08      bce_bank     GDS         +43.0     0         +10.9  398       0    4,385.1    33,239
make-4     08      bce_tracker  GDS         +38.5     0         +14.1  1,559     0    5,369.3    37,699
make-4     08      dunnart_bce  GDS         +152.6    0         +8.5   205       0    1,174.6    9,450
make-5     10      bce_bank     GDS         +43.0     0         +10.9  1,348     0    4,385.1    33,239
make-5     10      bce_tracker  GDS         +36.7     0         +14.2  4,130     0    5,588.4    39,189
make-5     10      dunnart_bce  GDS         +160.6    0         +6.4   95        0    1,166.4    9,476
make-6     13      bce_bank     GDS         +43.0     0         +10.9  1,348     0    4,385.1    33,239
make-6     13      bce_tracker  GDS         +36.7     0         +14.2  4,130     0    5,588.4    39,189
make-6     13      dunnart_bce  GDS         +160.6    0         +6.4   95        0    1,166.4    9,476
eco-1      15      dunnart_bce  ECO         +160.6    0         +8.2   n/a       0    1,177.0    9,607
eco-2      15      bce_bank     ECO         +43.0     0         +5.9   373       0    4,385.4    33,243
eco-2      15      bce_tracker  ECO         +36.7     0         +9.2   n/a       0    5,588.4    39,189
eco-2      15      dunnart_bce  ECO         +160.6    0         +1.4   n/a       0    1,166.4    9,476
make-7     17      bce_bank     GDS         +42.7     0         +14.8  86        0    4,377.4    33,239
make-7     17      bce_tracker  GDS         +36.6     0         +5.3   3,384     0    5,588.8    38,898
make-7     17      dunnart_bce  GDS         +128.7    0         +12.1  296       0    1,181.3    9,476
eco-3      17      bce_bank     ECO         +42.7     0         +9.8   n/a       0    4,377.4    33,240
eco-3      17      bce_tracker  ECO         +36.6     0         +0.3   n/a       0    5,589.0    38,901
eco-3      17      dunnart_bce  ECO         +128.7    0         +7.1   n/a       0    1,181.3    9,476
area-1     20      bce_bank     finish      +35.8     0         +13.4  801       0    4,323.8    31,963
trk-1      21      bce_tracker  placement   +51.1     0         n/a    n/a       n/a  5,097.2    33,745
trk-2      21      bce_tracker  placement   +82.4     0         n/a    n/a       n/a  4,944.6    32,863
trk-2      21      bce_tracker  finish      +33.2     0         +12.6  n/a       0    5,212.6    35,211
tracker-5  22      bce_tracker  GDS         +41.7     0         +11.3  2,507     0    5,579.1    38,475
place-23a  23      bce_bank     GDS         +33.9     0         +13.4  3,346     0    4,355.4    31,231
place-23b  23      bce_bank     GDS         +45.4     0         +14.7  7,521     0    4,456.8    32,061
place-23a  23      bce_tracker  GDS         +32.4     0         +14.7  5,532     0    5,570.8    37,787
place-23a  23      dunnart_bce  GDS         +132.7    0         +13.3  207       0    1,208.1    9,653
make-8     25      bce_bank     GDS         +11.8     0         +13.4  7,724     0    4,353.3    30,274
make-8     25      bce_tracker  GDS         +23.1     0         +12.6  4,938     0    5,253.5    33,385
make-8     25      dunnart_bce  GDS         +145.2    0         +14.9  510       0    1,205.2    9,990
eco-4      25      bce_bank     ECO         +11.8     0         +8.4   n/a       0    4,353.4    30,275
eco-4      25      bce_tracker  ECO         +23.1     0         +7.6   n/a       0    5,253.9    33,393
eco-4      25      dunnart_bce  ECO         +145.2    0         +9.9   n/a       0    1,205.2    9,990
eco-5      26      bce_bank     ECO         +11.9     0         +8.4   n/a       0    4,353.6    30,277
eco-5      26      bce_tracker  ECO         +23.1     0         +7.6   n/a       0    5,254.0    33,395
eco-5      26      dunnart_bce  ECO         +145.2    0         +9.9   n/a       0    1,205.2    9,990
wcb-20     27      bce_bank     GDS         +34.9     0         +14.7  8,762     0    5,414.3    39,965
make-9     27      bce_bank     GDS         +31.9     0         +15.9  3,407     0    4,331.0    31,762
make-9     27      bce_tracker  GDS         +31.4     0         +13.7  4,052     0    5,206.8    34,078
make-9     27      dunnart_bce  GDS         +124.3    0         +13.5  162       0    1,210.8    9,931
eco-6      27      bce_bank     ECO         +31.9     0         +10.9  n/a       0    4,331.0    31,762
eco-6      27      bce_tracker  ECO         +31.5     0         +8.7   n/a       0    5,207.2    34,084
eco-6      27      dunnart_bce  ECO         +124.3    0         +8.5   n/a       0    1,210.8    9,931
=========  ======  ===========  ==========  ========  ========  =====  ========  ===  =========  =======

The synthesis figure of syn-1 is the synthesis tool's own estimate on the
bank. wcb-20 is the trial bank with 20 write-buffer entries that run 27
set aside. Cells are counted without fill, decap, taps and ties. Run 28
built make-9 and eco-6 again with the same GDS hashes and figures.

From make-5 on, overflow is the total of the router's final congestion
report. The ECO rows (eco-1 with a hold margin of 5 ps, eco-2 to eco-6 with none, eco-5
and eco-6 with a transition margin of 2%) are
timed with the B constraints, at 10 ps hold uncertainty, and a level that
the ECO left unrouted has no overflow figure. The whole runs of the sign-off command are in signoff.csv (written
by its --record option) and in run 09 and run 11.
