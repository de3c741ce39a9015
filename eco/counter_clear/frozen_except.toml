# Written by make eco-except (flow/eco_except.py) from the patch stage's list of removed cells
[frozen]
reason = "gates of the start that drove only the old inputs of the changed points, swept once the cone replaced them"
except = [
    'hold25679',
    'hold25901',
    'hold25919',
    'hold26237',
    'hold26325',
    'hold26381',
    'hold26402',
    'hold26493',
    'hold26592',
    'hold26599',
    'hold27180',
    'hold27482',
    'hold27643',
    'hold27746',
    'rebuffer19452',
    'rebuffer20068',
    'rebuffer7113',
    'rebuffer8475',
    'rebuffer8478',
    'rebuffer8479',
    'rebuffer8490',
    'rebuffer8496',
    'rebuffer8506',
    'rebuffer8578',
    'rebuffer8624',
    'rebuffer8625',
    'rebuffer8635',
    'rebuffer8643',
    'rebuffer9658',
    'remap16626',
    'remap16635',
    'remap22525',
    'remap22526',
    'remap22610',
    'remap24735',
    'remap24736',
    'u_reg_port._1092_',
    'u_reg_port._1093_',
    'u_reg_port._1135_',
    'u_reg_port._1256_',
    'u_reg_port._1257_',
    'u_reg_port._1333_',
    'u_reg_port._1336_',
    'u_stat_counters._1483_',
    'u_stat_counters._1484_',
    'u_stat_counters._1485_',
    'u_stat_counters._1486_',
    'u_stat_counters._1487_',
    'u_stat_counters._1488_',
    'u_stat_counters._1489_',
    'u_stat_counters._1490_',
    'u_stat_counters._1491_',
    'u_stat_counters._1493_',
    'u_stat_counters._1494_',
    'u_stat_counters._1495_',
    'u_stat_counters._1496_',
    'u_stat_counters._1497_',
    'u_stat_counters._1498_',
    'u_stat_counters._1499_',
    'u_stat_counters._1500_',
    'u_stat_counters._1501_',
    'u_stat_counters._1502_',
    'u_stat_counters._1503_',
    'u_stat_counters._1504_',
    'u_stat_counters._1505_',
    'u_stat_counters._1506_',
    'u_stat_counters._1507_',
    'u_stat_counters._1508_',
    'u_stat_counters._1509_',
    'u_stat_counters._1510_',
    'u_stat_counters._1511_',
    'u_stat_counters._1512_',
    'u_stat_counters._1513_',
    'u_stat_counters._1514_',
    'u_stat_counters._1515_',
    'u_stat_counters._1517_',
    'u_stat_counters._1518_',
    'u_stat_counters._1519_',
    'u_stat_counters._1520_',
    'u_stat_counters._1521_',
    'u_stat_counters._1522_',
    'u_stat_counters._1523_',
    'u_stat_counters._1524_',
    'u_stat_counters._1525_',
    'u_stat_counters._1526_',
    'u_stat_counters._1527_',
    'u_stat_counters._1528_',
    'u_stat_counters._1529_',
    'u_stat_counters._1530_',
    'u_stat_counters._1531_',
    'u_stat_counters._1532_',
    'u_stat_counters._1533_',
    'u_stat_counters._1534_',
    'u_stat_counters._1535_',
    'u_stat_counters._1536_',
    'u_stat_counters._1537_',
    'u_stat_counters._1538_',
    'u_stat_counters._1539_',
    'u_stat_counters._1540_',
    'u_stat_counters._1541_',
    'u_stat_counters._1542_',
    'u_stat_counters._1543_',
    'u_stat_counters._1544_',
    'u_stat_counters._1545_',
    'u_stat_counters._1546_',
    'u_stat_counters._1547_',
    'u_stat_counters._1548_',
    'u_stat_counters._1549_',
    'u_stat_counters._1550_',
    'u_stat_counters._1551_',
    'u_stat_counters._1552_',
    'u_stat_counters._1553_',
    'u_stat_counters._1554_',
    'u_stat_counters._1555_',
    'u_stat_counters._1556_',
    'u_stat_counters._1557_',
    'u_stat_counters._1558_',
    'u_stat_counters._1559_',
    'u_stat_counters._1560_',
    'u_stat_counters._1561_',
    'u_stat_counters._1562_',
    'u_stat_counters._1563_',
    'u_stat_counters._1564_',
    'u_stat_counters._1565_',
    'u_stat_counters._1566_',
    'u_stat_counters._1567_',
    'u_stat_counters._1568_',
    'u_stat_counters._1569_',
    'u_stat_counters._1570_',
    'u_stat_counters._1571_',
    'u_stat_counters._1572_',
    'u_stat_counters._1573_',
    'u_stat_counters._1574_',
    'u_stat_counters._1575_',
    'u_stat_counters._1576_',
    'u_stat_counters._1577_',
    'u_stat_counters._1578_',
    'u_stat_counters._1579_',
    'u_stat_counters._1580_',
    'u_stat_counters._1581_',
    'u_stat_counters._1582_',
    'u_stat_counters._1583_',
    'u_stat_counters._1584_',
    'u_stat_counters._1585_',
    'u_stat_counters._1587_',
    'u_stat_counters._1588_',
    'u_stat_counters._1589_',
    'u_stat_counters._1590_',
    'u_stat_counters._1591_',
    'u_stat_counters._1592_',
    'u_stat_counters._1593_',
    'u_stat_counters._1594_',
    'u_stat_counters._1595_',
    'u_stat_counters._1596_',
    'u_stat_counters._1597_',
    'u_stat_counters._1598_',
    'u_stat_counters._1599_',
    'u_stat_counters._1600_',
    'u_stat_counters._1601_',
    'u_stat_counters._1602_',
    'u_stat_counters._1603_',
    'u_stat_counters._1604_',
    'u_stat_counters._1605_',
    'u_stat_counters._1606_',
    'u_stat_counters._1607_',
    'u_stat_counters._1608_',
    'u_stat_counters._1609_',
    'u_stat_counters._1610_',
    'u_stat_counters._1611_',
    'u_stat_counters._1612_',
    'u_stat_counters._1613_',
    'u_stat_counters._1614_',
    'u_stat_counters._1615_',
    'u_stat_counters._1616_',
    'u_stat_counters._1617_',
    'u_stat_counters._1618_',
    'u_stat_counters._1619_',
    'u_stat_counters._1620_',
    'u_stat_counters._1621_',
    'u_stat_counters._1622_',
    'u_stat_counters._1623_',
    'u_stat_counters._1624_',
    'u_stat_counters._1625_',
    'u_stat_counters._1626_',
    'u_stat_counters._1627_',
    'u_stat_counters._1628_',
    'u_stat_counters._1629_',
    'u_stat_counters._1630_',
    'u_stat_counters._1631_',
    'u_stat_counters._1632_',
    'u_stat_counters._1633_',
    'u_stat_counters._1634_',
    'u_stat_counters._1635_',
    'u_stat_counters._1636_',
    'u_stat_counters._1637_',
    'u_stat_counters._1638_',
    'u_stat_counters._1639_',
    'u_stat_counters._1640_',
    'u_stat_counters._1641_',
    'u_stat_counters._1642_',
    'u_stat_counters._1643_',
    'u_stat_counters._1644_',
    'u_stat_counters._1645_',
    'u_stat_counters._1646_',
    'u_stat_counters._1647_',
    'u_stat_counters._1648_',
    'u_stat_counters._1649_',
    'u_stat_counters._1650_',
    'u_stat_counters._1651_',
    'u_stat_counters._1652_',
    'u_stat_counters._1653_',
    'u_stat_counters._1654_',
    'u_stat_counters._1655_',
    'u_stat_counters._1656_',
    'u_stat_counters._1657_',
    'u_stat_counters._1658_',
    'u_stat_counters._1659_',
    'u_stat_counters._1660_',
    'u_stat_counters._1661_',
    'u_stat_counters._1662_',
    'u_stat_counters._1663_',
    'u_stat_counters._1664_',
    'u_stat_counters._1665_',
    'u_stat_counters._1666_',
    'u_stat_counters._1667_',
    'u_stat_counters._1668_',
    'u_stat_counters._1669_',
    'u_stat_counters._1670_',
    'u_stat_counters._1671_',
    'u_stat_counters._1672_',
    'u_stat_counters._1673_',
    'u_stat_counters._1674_',
    'u_stat_counters._1675_',
    'u_stat_counters._1676_',
    'u_stat_counters._1677_',
    'u_stat_counters._1678_',
    'u_stat_counters._1679_',
    'u_stat_counters._1680_',
    'u_stat_counters._1681_',
    'u_stat_counters._1682_',
    'u_stat_counters._1683_',
    'u_stat_counters._1684_',
    'u_stat_counters._1685_',
    'u_stat_counters._1686_',
    'u_stat_counters._1687_',
    'u_stat_counters._1688_',
    'u_stat_counters._1689_',
    'u_stat_counters._1690_',
    'u_stat_counters._1691_',
    'u_stat_counters._1692_',
    'u_stat_counters._1693_',
    'u_stat_counters._1694_',
    'u_stat_counters._1695_',
    'u_stat_counters._1696_',
    'u_stat_counters._1697_',
    'u_stat_counters._1698_',
    'u_stat_counters._1699_',
    'u_stat_counters._1700_',
    'u_stat_counters._1701_',
    'u_stat_counters._1702_',
    'u_stat_counters._1703_',
    'u_stat_counters._1704_',
    'u_stat_counters._1705_',
    'u_stat_counters._1706_',
    'u_stat_counters._1707_',
    'u_stat_counters._1708_',
    'u_stat_counters._1709_',
    'u_stat_counters._1710_',
    'u_stat_counters._1711_',
    'u_stat_counters._1712_',
    'u_stat_counters._1713_',
    'u_stat_counters._1714_',
    'u_stat_counters._1715_',
    'u_stat_counters._1716_',
    'u_stat_counters._1717_',
    'u_stat_counters._1718_',
    'u_stat_counters._1719_',
    'u_stat_counters._1720_',
    'u_stat_counters._1721_',
    'u_stat_counters._1722_',
    'u_stat_counters._1723_',
    'u_stat_counters._1724_',
    'u_stat_counters._1725_',
    'u_stat_counters._1730_',
    'u_stat_counters._1731_',
    'u_stat_counters._1732_',
    'u_stat_counters._1733_',
    'u_stat_counters._1734_',
    'u_stat_counters._1735_',
    'u_stat_counters._1736_',
    'u_stat_counters._1737_',
    'u_stat_counters._1738_',
    'u_stat_counters._1739_',
    'u_stat_counters._1740_',
    'u_stat_counters._1741_',
    'u_stat_counters._1742_',
    'u_stat_counters._1743_',
    'u_stat_counters._1744_',
    'u_stat_counters._1745_',
    'u_stat_counters._1746_',
    'u_stat_counters._1747_',
    'u_stat_counters._1748_',
    'u_stat_counters._1749_',
    'u_stat_counters._1750_',
    'u_stat_counters._1751_',
    'u_stat_counters._1752_',
    'u_stat_counters._1753_',
    'u_stat_counters._1754_',
    'u_stat_counters._1755_',
    'u_stat_counters._1756_',
    'u_stat_counters._1757_',
    'u_stat_counters._1758_',
    'u_stat_counters._1759_',
    'u_stat_counters._1760_',
    'u_stat_counters._1761_',
    'u_stat_counters._1762_',
    'u_stat_counters._1763_',
    'u_stat_counters._1764_',
    'u_stat_counters._1765_',
    'u_stat_counters._1766_',
    'u_stat_counters._1767_',
    'u_stat_counters._1768_',
    'u_stat_counters._1769_',
    'u_stat_counters._1770_',
    'u_stat_counters._1771_',
    'u_stat_counters._1772_',
    'u_stat_counters._1773_',
    'u_stat_counters._1774_',
    'u_stat_counters._1775_',
    'u_stat_counters._1776_',
    'u_stat_counters._1777_',
    'u_stat_counters._1778_',
    'u_stat_counters._1779_',
    'u_stat_counters._1780_',
    'u_stat_counters._1782_',
    'u_stat_counters._1783_',
    'u_stat_counters._1784_',
    'u_stat_counters._1785_',
    'u_stat_counters._1786_',
    'u_stat_counters._1787_',
    'u_stat_counters._1788_',
    'u_stat_counters._1789_',
    'u_stat_counters._1790_',
    'u_stat_counters._1791_',
    'u_stat_counters._1792_',
    'u_stat_counters._1793_',
    'u_stat_counters._1794_',
    'u_stat_counters._1795_',
    'u_stat_counters._1796_',
    'u_stat_counters._1797_',
    'u_stat_counters._1798_',
    'u_stat_counters._1799_',
    'u_stat_counters._1800_',
    'u_stat_counters._1801_',
    'u_stat_counters._1802_',
    'u_stat_counters._1803_',
    'u_stat_counters._1804_',
    'u_stat_counters._1805_',
    'u_stat_counters._1806_',
    'u_stat_counters._1807_',
    'u_stat_counters._1808_',
    'u_stat_counters._1809_',
    'u_stat_counters._1810_',
    'u_stat_counters._1811_',
    'u_stat_counters._1812_',
    'u_stat_counters._1813_',
    'u_stat_counters._1814_',
    'u_stat_counters._1815_',
    'u_stat_counters._1816_',
    'u_stat_counters._1817_',
    'u_stat_counters._1818_',
    'u_stat_counters._1819_',
    'u_stat_counters._1820_',
    'u_stat_counters._1821_',
    'u_stat_counters._1822_',
    'u_stat_counters._1823_',
    'u_stat_counters._1824_',
    'u_stat_counters._1825_',
    'u_stat_counters._1826_',
    'u_stat_counters._1827_',
    'u_stat_counters._1828_',
    'u_stat_counters._1829_',
    'u_stat_counters._1830_',
    'u_stat_counters._1831_',
    'u_stat_counters._1832_',
    'u_stat_counters._1833_',
    'u_stat_counters._1834_',
    'u_stat_counters._1835_',
    'u_stat_counters._1836_',
    'u_stat_counters._1837_',
    'u_stat_counters._1838_',
    'u_stat_counters._1839_',
    'u_stat_counters._1840_',
    'u_stat_counters._1841_',
    'u_stat_counters._1842_',
    'u_stat_counters._1843_',
    'u_stat_counters._1844_',
    'u_stat_counters._1845_',
    'u_stat_counters._1846_',
    'u_stat_counters._1847_',
    'u_stat_counters._1848_',
    'u_stat_counters._1849_',
    'u_stat_counters._1850_',
    'u_stat_counters._1858_',
    'u_stat_counters._1859_',
    'u_stat_counters._1860_',
    'u_stat_counters._1861_',
    'u_stat_counters._1862_',
    'u_stat_counters._1863_',
    'u_stat_counters._1864_',
    'u_stat_counters._1865_',
    'u_stat_counters._1866_',
    'u_stat_counters._1867_',
    'u_stat_counters._1868_',
    'u_stat_counters._1869_',
    'u_stat_counters._1870_',
    'u_stat_counters._1871_',
    'u_stat_counters._1872_',
    'u_stat_counters._1873_',
    'u_stat_counters._1874_',
    'u_stat_counters._1875_',
    'u_stat_counters._1876_',
    'u_stat_counters._1877_',
    'u_stat_counters._1878_',
    'u_stat_counters._1879_',
    'u_stat_counters._1880_',
    'u_stat_counters._1881_',
    'u_stat_counters._1882_',
    'u_stat_counters._1883_',
    'u_stat_counters._1884_',
    'u_stat_counters._1885_',
    'u_stat_counters._1886_',
    'u_stat_counters._1887_',
    'u_stat_counters._1888_',
    'u_stat_counters._1889_',
    'u_stat_counters._1890_',
    'u_stat_counters._1891_',
    'u_stat_counters._1892_',
    'u_stat_counters._1893_',
    'u_stat_counters._1894_',
    'u_stat_counters._1895_',
    'u_stat_counters._1896_',
    'u_stat_counters._1897_',
    'u_stat_counters._1898_',
    'u_stat_counters._1899_',
    'u_stat_counters._1900_',
    'u_stat_counters._1901_',
    'u_stat_counters._1902_',
    'u_stat_counters._1903_',
    'u_stat_counters._1904_',
    'u_stat_counters._1905_',
    'u_stat_counters._1906_',
    'u_stat_counters._1907_',
    'u_stat_counters._1908_',
    'u_stat_counters._1909_',
    'u_stat_counters._1910_',
    'u_stat_counters._1911_',
    'u_stat_counters._1912_',
    'u_stat_counters._1913_',
    'u_stat_counters._1914_',
    'u_stat_counters._1915_',
    'u_stat_counters._1916_',
    'u_stat_counters._1930_',
    'u_stat_counters._1931_',
    'u_stat_counters._1932_',
    'u_stat_counters._1933_',
    'u_stat_counters._1934_',
    'u_stat_counters._1935_',
    'u_stat_counters._1936_',
    'u_stat_counters._1937_',
    'u_stat_counters._1951_',
    'u_stat_counters._1952_',
    'u_stat_counters._1953_',
    'u_stat_counters._1954_',
    'u_stat_counters._1955_',
    'u_stat_counters._1956_',
    'u_stat_counters._1957_',
    'u_stat_counters._1958_',
    'u_stat_counters._1959_',
    'u_stat_counters._1960_',
    'u_stat_counters._1961_',
    'u_stat_counters._1962_',
    'u_stat_counters._1963_',
    'u_stat_counters._1964_',
    'u_stat_counters._1965_',
    'u_stat_counters._1966_',
    'u_stat_counters._1967_',
    'u_stat_counters._1968_',
    'u_stat_counters._1969_',
    'u_stat_counters._1970_',
    'u_stat_counters._1971_',
    'u_stat_counters._1972_',
    'u_stat_counters._1973_',
    'u_stat_counters._1974_',
    'u_stat_counters._1975_',
    'u_stat_counters._1976_',
    'u_stat_counters._1977_',
    'u_stat_counters._1978_',
    'u_stat_counters._1979_',
    'u_stat_counters._1980_',
    'u_stat_counters._1981_',
    'u_stat_counters._1982_',
    'u_stat_counters._1983_',
    'u_stat_counters._1984_',
    'u_stat_counters._1985_',
    'u_stat_counters._1989_',
    'u_stat_counters._1990_',
    'u_stat_counters._1991_',
    'u_stat_counters._1992_',
    'u_stat_counters._1993_',
    'u_stat_counters._1994_',
    'u_stat_counters._1995_',
    'u_stat_counters._1996_',
    'u_stat_counters._1997_',
    'u_stat_counters._1998_',
    'u_stat_counters._1999_',
    'u_stat_counters._2000_',
    'u_stat_counters._2001_',
    'u_stat_counters._2002_',
    'u_stat_counters._2003_',
    'u_stat_counters._2004_',
    'u_stat_counters._2005_',
    'u_stat_counters._2006_',
    'u_stat_counters._2007_',
    'u_stat_counters._2008_',
    'u_stat_counters._2009_',
    'u_stat_counters._2010_',
    'u_stat_counters._2011_',
    'u_stat_counters._2012_',
    'u_stat_counters._2013_',
    'u_stat_counters._2014_',
    'u_stat_counters._2015_',
    'u_stat_counters._2016_',
    'u_stat_counters._2017_',
    'u_stat_counters._2018_',
    'u_stat_counters._2019_',
    'u_stat_counters._2020_',
    'u_stat_counters._2021_',
    'u_stat_counters._2022_',
    'u_stat_counters._2023_',
    'u_stat_counters._2024_',
    'u_stat_counters._2026_',
    'u_stat_counters._2027_',
    'u_stat_counters._2028_',
    'u_stat_counters._2029_',
    'u_stat_counters._2030_',
    'u_stat_counters._2031_',
    'u_stat_counters._2032_',
    'u_stat_counters._2033_',
    'u_stat_counters._2034_',
    'u_stat_counters._2035_',
    'u_stat_counters._2036_',
    'u_stat_counters._2037_',
    'u_stat_counters._2038_',
    'u_stat_counters._2039_',
    'u_stat_counters._2040_',
    'u_stat_counters._2041_',
    'u_stat_counters._2042_',
    'u_stat_counters._2043_',
    'u_stat_counters._2044_',
    'u_stat_counters._2045_',
    'u_stat_counters._2046_',
    'u_stat_counters._2048_',
    'u_stat_counters._2049_',
    'u_stat_counters._2050_',
    'u_stat_counters._2051_',
    'u_stat_counters._2052_',
    'u_stat_counters._2053_',
    'u_stat_counters._2054_',
    'u_stat_counters._2055_',
    'u_stat_counters._2056_',
    'u_stat_counters._2057_',
    'u_stat_counters._2058_',
    'u_stat_counters._2059_',
    'u_stat_counters._2060_',
    'u_stat_counters._2061_',
    'u_stat_counters._2062_',
    'u_stat_counters._2063_',
    'u_stat_counters._2064_',
    'u_stat_counters._2065_',
    'u_stat_counters._2066_',
    'u_stat_counters._2067_',
    'u_stat_counters._2068_',
    'u_stat_counters._2069_',
    'u_stat_counters._2070_',
    'u_stat_counters._2071_',
    'u_stat_counters._2072_',
    'u_stat_counters._2073_',
    'u_stat_counters._2074_',
    'u_stat_counters._2075_',
    'u_stat_counters._2076_',
    'u_stat_counters._2077_',
    'u_stat_counters._2078_',
    'u_stat_counters._2079_',
    'u_stat_counters._2080_',
    'u_stat_counters._2081_',
    'u_stat_counters._2082_',
    'u_stat_counters._2083_',
    'u_stat_counters._2084_',
    'u_stat_counters._2085_',
    'u_stat_counters._2086_',
    'u_stat_counters._2087_',
    'u_stat_counters._2088_',
    'u_stat_counters._2089_',
    'u_stat_counters._2090_',
    'u_stat_counters._2091_',
    'u_stat_counters._2092_',
    'u_stat_counters._2093_',
    'u_stat_counters._2094_',
    'u_stat_counters._2095_',
    'u_stat_counters._2096_',
    'u_stat_counters._2097_',
    'u_stat_counters._2098_',
    'u_stat_counters._2099_',
    'u_stat_counters._2100_',
    'u_stat_counters._2101_',
    'u_stat_counters._2102_',
    'u_stat_counters._2103_',
    'u_stat_counters._2104_',
    'u_stat_counters._2105_',
    'u_stat_counters._2106_',
    'u_stat_counters._2107_',
    'u_stat_counters._2108_',
    'u_stat_counters._2109_',
    'u_stat_counters._2110_',
    'u_stat_counters._2111_',
    'u_stat_counters._2112_',
    'u_stat_counters._2113_',
    'u_stat_counters._2114_',
    'u_stat_counters._2115_',
    'u_stat_counters._2116_',
    'u_stat_counters._2117_',
    'u_stat_counters._2118_',
    'u_stat_counters._2119_',
    'u_stat_counters._2120_',
    'u_stat_counters._2121_',
    'u_stat_counters._2122_',
    'u_stat_counters._2123_',
    'u_stat_counters._2124_',
    'u_stat_counters._2125_',
    'u_stat_counters._2126_',
    'u_stat_counters._2127_',
    'u_stat_counters._2128_',
    'u_stat_counters._2129_',
    'u_stat_counters._2130_',
    'u_stat_counters._2131_',
    'u_stat_counters._2132_',
    'u_stat_counters._2133_',
    'u_stat_counters._2134_',
    'u_stat_counters._2135_',
    'u_stat_counters._2136_',
    'u_stat_counters._2137_',
    'u_stat_counters._2138_',
    'u_stat_counters._2139_',
    'u_stat_counters._2140_',
    'u_stat_counters._2141_',
    'u_stat_counters._2142_',
    'u_stat_counters._2143_',
    'u_stat_counters._2144_',
    'u_stat_counters._2145_',
    'u_stat_counters._2146_',
    'u_stat_counters._2147_',
    'u_stat_counters._2148_',
    'u_stat_counters._2150_',
    'u_stat_counters._2151_',
    'u_stat_counters._2152_',
    'u_stat_counters._2153_',
    'u_stat_counters._2154_',
    'u_stat_counters._2155_',
    'u_stat_counters._2156_',
    'u_stat_counters._2157_',
    'u_stat_counters._2158_',
    'u_stat_counters._2159_',
    'u_stat_counters._2160_',
    'u_stat_counters._2161_',
    'u_stat_counters._2162_',
    'u_stat_counters._2163_',
    'u_stat_counters._2164_',
    'u_stat_counters._2165_',
    'u_stat_counters._2166_',
    'u_stat_counters._2167_',
    'u_stat_counters._2168_',
    'u_stat_counters._2169_',
    'u_stat_counters._2170_',
    'u_stat_counters._2171_',
    'u_stat_counters._2172_',
    'u_stat_counters._2173_',
    'u_stat_counters._2174_',
    'u_stat_counters._2175_',
    'u_stat_counters._2176_',
    'u_stat_counters._2177_',
    'u_stat_counters._2178_',
    'u_stat_counters._2179_',
    'u_stat_counters._2180_',
    'u_stat_counters._2181_',
    'u_stat_counters._2182_',
    'u_stat_counters._2183_',
    'u_stat_counters._2184_',
    'u_stat_counters._2185_',
    'u_stat_counters._2186_',
    'u_stat_counters._2187_',
    'u_stat_counters._2188_',
    'u_stat_counters._2189_',
    'u_stat_counters._2190_',
    'u_stat_counters._2191_',
    'u_stat_counters._2192_',
    'u_stat_counters._2193_',
    'u_stat_counters._2194_',
    'u_stat_counters._2195_',
    'u_stat_counters._2196_',
    'u_stat_counters._2197_',
    'u_stat_counters._2198_',
    'u_stat_counters._2199_',
    'u_stat_counters._2200_',
    'u_stat_counters._2201_',
    'u_stat_counters._2202_',
    'u_stat_counters._2203_',
    'u_stat_counters._2204_',
    'u_stat_counters._2205_',
    'u_stat_counters._2206_',
    'u_stat_counters._2207_',
    'u_stat_counters._2208_',
    'u_stat_counters._2209_',
    'u_stat_counters._2210_',
    'u_stat_counters._2211_',
    'u_stat_counters._2212_',
    'u_stat_counters._2213_',
    'u_stat_counters._2214_',
    'u_stat_counters._2215_',
    'u_stat_counters._2216_',
    'u_stat_counters._2217_',
    'u_stat_counters._2218_',
    'u_stat_counters._2219_',
    'u_stat_counters._2220_',
    'u_stat_counters._2221_',
    'u_stat_counters._2222_',
    'u_stat_counters._2223_',
    'u_stat_counters._2224_',
    'u_stat_counters._2225_',
    'u_stat_counters._2226_',
    'u_stat_counters._2227_',
    'u_stat_counters._2228_',
    'u_stat_counters._2229_',
    'u_stat_counters._2230_',
    'u_stat_counters._2231_',
    'u_stat_counters._2232_',
    'u_stat_counters._2233_',
    'u_stat_counters._2234_',
    'u_stat_counters._2235_',
    'u_stat_counters._2236_',
    'u_stat_counters._2237_',
    'u_stat_counters._2238_',
    'u_stat_counters._2239_',
    'u_stat_counters._2240_',
    'u_stat_counters._2241_',
    'u_stat_counters._2242_',
    'u_stat_counters._2243_',
    'u_stat_counters._2244_',
    'u_stat_counters._2245_',
    'u_stat_counters._2246_',
    'u_stat_counters._2247_',
    'u_stat_counters._2248_',
    'u_stat_counters._2249_',
    'u_stat_counters._2250_',
    'u_stat_counters._2251_',
    'u_stat_counters._2252_',
    'u_stat_counters._2253_',
    'u_stat_counters._2254_',
    'u_stat_counters._2255_',
    'u_stat_counters._2256_',
    'u_stat_counters._2257_',
    'u_stat_counters._2258_',
    'u_stat_counters._2259_',
    'u_stat_counters._2260_',
    'u_stat_counters._2261_',
    'u_stat_counters._2262_',
    'u_stat_counters._2263_',
    'u_stat_counters._2264_',
    'u_stat_counters._2265_',
    'u_stat_counters._2266_',
    'u_stat_counters._2267_',
    'u_stat_counters._2268_',
    'u_stat_counters._2269_',
    'u_stat_counters._2270_',
    'u_stat_counters._2271_',
    'u_stat_counters._2272_',
    'u_stat_counters._2273_',
    'u_stat_counters._2274_',
    'u_stat_counters._2275_',
    'u_stat_counters._2276_',
    'u_stat_counters._2277_',
    'u_stat_counters._2278_',
    'u_stat_counters._2279_',
    'u_stat_counters._2280_',
    'u_stat_counters._2281_',
    'u_stat_counters._2282_',
    'u_stat_counters._2283_',
    'u_stat_counters._2284_',
    'u_stat_counters._2285_',
    'u_stat_counters._2286_',
    'u_stat_counters._2287_',
    'u_stat_counters._2288_',
    'u_stat_counters._2289_',
    'u_stat_counters._2290_',
    'u_stat_counters._2291_',
    'u_stat_counters._2292_',
    'u_stat_counters._2293_',
    'u_stat_counters._2294_',
    'u_stat_counters._2295_',
    'u_stat_counters._2296_',
    'u_stat_counters._2297_',
    'u_stat_counters._2298_',
    'u_stat_counters._2299_',
    'u_stat_counters._2300_',
    'u_stat_counters._2301_',
    'u_stat_counters._2302_',
    'u_stat_counters._2303_',
    'u_stat_counters._2304_',
    'u_stat_counters._2305_',
    'u_stat_counters._2306_',
    'u_stat_counters._2307_',
    'u_stat_counters._2308_',
    'u_stat_counters._2309_',
    'u_stat_counters._2310_',
    'u_stat_counters._2311_',
    'u_stat_counters._2312_',
    'u_stat_counters._2313_',
    'u_stat_counters._2314_',
    'u_stat_counters._2315_',
    'u_stat_counters._2316_',
    'u_stat_counters._2317_',
    'u_stat_counters._2318_',
    'u_stat_counters._2319_',
    'u_stat_counters._2320_',
    'u_stat_counters._2321_',
    'u_stat_counters._2322_',
    'u_stat_counters._2323_',
    'u_stat_counters._2324_',
    'u_stat_counters._2325_',
    'u_stat_counters._2326_',
    'u_stat_counters._2327_',
    'u_stat_counters._2328_',
    'u_stat_counters._2329_',
    'u_stat_counters._2330_',
    'u_stat_counters._2331_',
    'u_stat_counters._2332_',
    'u_stat_counters._2333_',
    'u_stat_counters._2334_',
    'u_stat_counters._2335_',
    'u_stat_counters._2336_',
    'u_stat_counters._2337_',
    'u_stat_counters._2338_',
    'u_stat_counters._2339_',
    'u_stat_counters._2340_',
    'u_stat_counters._2341_',
    'u_stat_counters._2342_',
    'u_stat_counters._2343_',
    'u_stat_counters._2344_',
    'u_stat_counters._2345_',
    'u_stat_counters._2346_',
    'u_stat_counters._2347_',
    'u_stat_counters._2348_',
    'u_stat_counters._2349_',
    'u_stat_counters._2350_',
    'u_stat_counters._2351_',
    'u_stat_counters._2352_',
    'u_stat_counters._2353_',
    'u_stat_counters._2354_',
    'u_stat_counters._2355_',
    'u_stat_counters._2356_',
    'u_stat_counters._2357_',
    'u_stat_counters._2358_',
    'u_stat_counters._2359_',
    'u_stat_counters._2360_',
    'u_stat_counters._2361_',
    'u_stat_counters._2362_',
    'u_stat_counters._2363_',
    'u_stat_counters._2364_',
    'u_stat_counters._2365_',
    'u_stat_counters._2366_',
    'u_stat_counters._2367_',
    'u_stat_counters._2368_',
    'u_stat_counters._2369_',
    'u_stat_counters._2370_',
    'u_stat_counters._2371_',
    'u_stat_counters._2372_',
    'u_stat_counters._2373_',
    'u_stat_counters._2374_',
    'u_stat_counters._2375_',
    'u_stat_counters._2376_',
    'u_stat_counters._2377_',
    'u_stat_counters._2378_',
    'u_stat_counters._2379_',
    'u_stat_counters._2380_',
    'u_stat_counters._2381_',
    'u_stat_counters._2382_',
    'u_stat_counters._2383_',
    'u_stat_counters._2384_',
    'u_stat_counters._2385_',
    'u_stat_counters._2386_',
    'u_stat_counters._2387_',
    'u_stat_counters._2388_',
    'u_stat_counters._2389_',
    'u_stat_counters._2390_',
    'u_stat_counters._2391_',
    'u_stat_counters._2392_',
    'u_stat_counters._2393_',
    'u_stat_counters._2394_',
    'u_stat_counters._2395_',
    'u_stat_counters._2396_',
    'u_stat_counters._2397_',
    'u_stat_counters._2398_',
    'u_stat_counters._2399_',
    'u_stat_counters._2400_',
    'u_stat_counters._2401_',
    'u_stat_counters._2402_',
    'u_stat_counters._2403_',
    'u_stat_counters._2404_',
    'u_stat_counters._2405_',
    'u_stat_counters._2406_',
    'u_stat_counters._2407_',
    'u_stat_counters._2408_',
    'u_stat_counters._2409_',
    'u_stat_counters._2410_',
    'u_stat_counters._2411_',
    'u_stat_counters._2413_',
    'u_stat_counters._2414_',
    'u_stat_counters._2415_',
    'u_stat_counters._2416_',
    'u_stat_counters._2417_',
    'u_stat_counters._2418_',
    'u_stat_counters._2419_',
    'u_stat_counters._2420_',
    'u_stat_counters._2421_',
    'u_stat_counters._2422_',
    'u_stat_counters._2423_',
    'u_stat_counters._2424_',
    'u_stat_counters._2425_',
    'u_stat_counters._2426_',
    'u_stat_counters._2427_',
    'u_stat_counters._2428_',
    'u_stat_counters._2429_',
    'u_stat_counters._2430_',
    'u_stat_counters._2431_',
    'u_stat_counters._2432_',
    'u_stat_counters._2433_',
    'u_stat_counters._2434_',
    'u_stat_counters._2435_',
    'u_stat_counters._2436_',
    'u_stat_counters._2437_',
    'u_stat_counters._2438_',
    'u_stat_counters._2439_',
    'u_stat_counters._2440_',
    'u_stat_counters._2441_',
    'u_stat_counters._2442_',
    'u_stat_counters._2443_',
    'u_stat_counters._2444_',
    'u_stat_counters._2445_',
    'u_stat_counters._2446_',
    'u_stat_counters._2447_',
    'u_stat_counters._2448_',
    'u_stat_counters._2449_',
    'u_stat_counters._2450_',
    'u_stat_counters._2451_',
    'u_stat_counters._2452_',
    'u_stat_counters._2453_',
    'u_stat_counters._2454_',
    'u_stat_counters._2455_',
    'u_stat_counters._2456_',
    'u_stat_counters._2457_',
    'u_stat_counters._2458_',
    'u_stat_counters._2459_',
    'u_stat_counters._2460_',
    'u_stat_counters._2461_',
    'u_stat_counters._2462_',
    'u_stat_counters._2463_',
    'u_stat_counters._2464_',
    'u_stat_counters._2465_',
    'u_stat_counters._2466_',
    'u_stat_counters._2467_',
    'u_stat_counters._2468_',
    'u_stat_counters._2469_',
    'u_stat_counters._2470_',
    'u_stat_counters._2471_',
    'u_stat_counters._2472_',
    'u_stat_counters._2474_',
    'u_stat_counters._2475_',
    'u_stat_counters._2476_',
    'u_stat_counters._2477_',
    'u_stat_counters._2478_',
    'u_stat_counters._2479_',
    'u_stat_counters._2480_',
    'u_stat_counters._2481_',
    'u_stat_counters._2482_',
    'u_stat_counters._2483_',
    'u_stat_counters._2484_',
    'u_stat_counters._2485_',
    'u_stat_counters._2486_',
    'u_stat_counters._2487_',
    'u_stat_counters._2488_',
    'u_stat_counters._2489_',
    'u_stat_counters._2490_',
    'u_stat_counters._2491_',
    'u_stat_counters._2492_',
    'u_stat_counters._2493_',
    'u_stat_counters._2494_',
    'u_stat_counters._2495_',
    'u_stat_counters._2496_',
    'u_stat_counters._2497_',
    'u_stat_counters._2498_',
    'u_stat_counters._2499_',
    'u_stat_counters._2500_',
    'u_stat_counters._2501_',
    'u_stat_counters._2502_',
    'u_stat_counters._2503_',
    'u_stat_counters._2504_',
    'u_stat_counters._2505_',
    'u_stat_counters._2506_',
    'u_stat_counters._2507_',
    'u_stat_counters._2508_',
    'u_stat_counters._2509_',
    'u_stat_counters._2510_',
    'u_stat_counters._2511_',
    'u_stat_counters._2512_',
    'u_stat_counters._2513_',
    'u_stat_counters._2514_',
    'u_stat_counters._2515_',
    'u_stat_counters._2516_',
    'u_stat_counters._2517_',
    'u_stat_counters._2518_',
    'u_stat_counters._2519_',
    'u_stat_counters._2520_',
    'u_stat_counters._2521_',
    'u_stat_counters._2522_',
    'u_stat_counters._2523_',
    'u_stat_counters._2524_',
    'u_stat_counters._2525_',
    'u_stat_counters._2526_',
    'u_stat_counters._2527_',
    'u_stat_counters._2528_',
    'u_stat_counters._2529_',
    'u_stat_counters._2530_',
    'u_stat_counters._2531_',
    'u_stat_counters._2532_',
    'u_stat_counters._2533_',
    'u_stat_counters._2534_',
    'u_stat_counters._2535_',
    'u_stat_counters._2536_',
    'u_stat_counters._2537_',
    'u_stat_counters._2538_',
    'u_stat_counters._2539_',
    'u_stat_counters._2540_',
    'u_stat_counters._2541_',
    'u_stat_counters._2542_',
    'u_stat_counters._2543_',
    'u_stat_counters._2544_',
    'u_stat_counters._2545_',
    'u_stat_counters._2546_',
    'u_stat_counters._2547_',
    'u_stat_counters._2548_',
    'u_stat_counters._2549_',
    'u_stat_counters._2550_',
    'u_stat_counters._2551_',
    'u_stat_counters._2552_',
    'u_stat_counters._2553_',
    'u_stat_counters._2554_',
    'u_stat_counters._2555_',
    'u_stat_counters._2556_',
    'u_stat_counters._2557_',
    'u_stat_counters._2558_',
    'u_stat_counters._2559_',
    'u_stat_counters._2560_',
    'u_stat_counters._2561_',
    'u_stat_counters._2562_',
    'u_stat_counters._2563_',
    'u_stat_counters._2564_',
    'u_stat_counters._2565_',
    'u_stat_counters._2566_',
    'u_stat_counters._2567_',
    'u_stat_counters._2568_',
    'u_stat_counters._2569_',
    'u_stat_counters._2570_',
    'u_stat_counters._2571_',
    'u_stat_counters._2572_',
    'u_stat_counters._2573_',
    'u_stat_counters._2574_',
    'u_stat_counters._2575_',
    'u_stat_counters._2576_',
    'u_stat_counters._2577_',
    'u_stat_counters._2578_',
    'u_stat_counters._2579_',
    'u_stat_counters._2580_',
    'u_stat_counters._2581_',
    'u_stat_counters._2582_',
    'u_stat_counters._2583_',
    'u_stat_counters._2584_',
    'u_stat_counters._2585_',
    'u_stat_counters._2586_',
    'u_stat_counters._2587_',
    'u_stat_counters._2588_',
    'u_stat_counters._2589_',
    'u_stat_counters._2590_',
    'u_stat_counters._2591_',
    'u_stat_counters._2592_',
    'u_stat_counters._2593_',
    'u_stat_counters._2594_',
    'u_stat_counters._2595_',
    'u_stat_counters._2596_',
    'u_stat_counters._2597_',
    'u_stat_counters._2598_',
    'u_stat_counters._2599_',
    'u_stat_counters._2600_',
    'u_stat_counters._2601_',
    'u_stat_counters._2602_',
    'u_stat_counters._2603_',
    'u_stat_counters._2604_',
    'u_stat_counters._2605_',
    'u_stat_counters._2606_',
    'u_stat_counters._2607_',
    'u_stat_counters._2608_',
    'u_stat_counters._2609_',
    'u_stat_counters._2610_',
    'u_stat_counters._2611_',
    'u_stat_counters._2612_',
    'u_stat_counters._2613_',
    'u_stat_counters._2614_',
    'u_stat_counters._2615_',
    'u_stat_counters._2616_',
    'u_stat_counters._2617_',
    'u_stat_counters._2618_',
    'u_stat_counters._2619_',
    'u_stat_counters._2620_',
    'u_stat_counters._2621_',
    'u_stat_counters._2622_',
    'u_stat_counters._2623_',
    'u_stat_counters._2624_',
    'u_stat_counters._2625_',
    'u_stat_counters._2626_',
    'u_stat_counters._2627_',
    'u_stat_counters._2628_',
    'u_stat_counters._2629_',
    'u_stat_counters._2630_',
    'u_stat_counters._2631_',
    'u_stat_counters._2632_',
    'u_stat_counters._2633_',
    'u_stat_counters._2634_',
    'u_stat_counters._2635_',
    'u_stat_counters._2636_',
    'u_stat_counters._2638_',
    'u_stat_counters._2639_',
    'u_stat_counters._2640_',
    'u_stat_counters._2641_',
    'u_stat_counters._2642_',
    'u_stat_counters._2643_',
    'u_stat_counters._2644_',
    'u_stat_counters._2645_',
    'u_stat_counters._2646_',
    'u_stat_counters._2647_',
    'u_stat_counters._2648_',
    'u_stat_counters._2649_',
    'u_stat_counters._2650_',
    'u_stat_counters._2651_',
    'u_stat_counters._2652_',
    'u_stat_counters._2653_',
    'u_stat_counters._2654_',
    'u_stat_counters._2655_',
    'u_stat_counters._2656_',
    'u_stat_counters._2657_',
    'u_stat_counters._2658_',
    'u_stat_counters._2659_',
    'u_stat_counters._2660_',
    'u_stat_counters._2661_',
    'u_stat_counters._2662_',
    'u_stat_counters._2663_',
    'u_stat_counters._2664_',
    'u_stat_counters._2665_',
    'u_stat_counters._2666_',
    'u_stat_counters._2667_',
    'u_stat_counters._2668_',
    'u_stat_counters._2669_',
    'u_stat_counters._2670_',
    'u_stat_counters._2671_',
    'u_stat_counters._2672_',
    'u_stat_counters._2673_',
    'u_stat_counters._2674_',
    'u_stat_counters._2675_',
    'u_stat_counters._2676_',
    'u_stat_counters._2677_',
    'u_stat_counters._2678_',
    'u_stat_counters._2679_',
    'u_stat_counters._2680_',
    'u_stat_counters._2681_',
    'u_stat_counters._2682_',
    'u_stat_counters._2683_',
    'u_stat_counters._2684_',
    'u_stat_counters._2685_',
    'u_stat_counters._2686_',
    'u_stat_counters._2687_',
    'u_stat_counters._2688_',
    'u_stat_counters._2689_',
    'u_stat_counters._2690_',
    'u_stat_counters._2691_',
    'u_stat_counters._2692_',
    'u_stat_counters._2693_',
    'u_stat_counters._2694_',
    'u_stat_counters._2695_',
    'u_stat_counters._2696_',
    'u_stat_counters._2697_',
    'u_stat_counters._2698_',
    'u_stat_counters._2699_',
    'u_stat_counters._2700_',
    'u_stat_counters._2701_',
    'u_stat_counters._2702_',
    'u_stat_counters._2703_',
    'u_stat_counters._2704_',
    'u_stat_counters._2705_',
    'u_stat_counters._2706_',
    'u_stat_counters._2707_',
    'u_stat_counters._2708_',
    'u_stat_counters._2709_',
    'u_stat_counters._2710_',
    'u_stat_counters._2711_',
    'u_stat_counters._2712_',
    'u_stat_counters._2713_',
    'u_stat_counters._2714_',
    'u_stat_counters._2715_',
    'u_stat_counters._2716_',
    'u_stat_counters._2717_',
    'u_stat_counters._2718_',
    'u_stat_counters._2719_',
    'u_stat_counters._2720_',
    'u_stat_counters._2721_',
    'u_stat_counters._2722_',
    'u_stat_counters._2723_',
    'u_stat_counters._2724_',
    'u_stat_counters._2725_',
    'u_stat_counters._2726_',
    'u_stat_counters._2727_',
    'u_stat_counters._2728_',
    'u_stat_counters._2729_',
    'u_stat_counters._2730_',
    'u_stat_counters._2731_',
    'u_stat_counters._2732_',
    'u_stat_counters._2733_',
    'u_stat_counters._2734_',
    'u_stat_counters._2735_',
    'u_stat_counters._2736_',
    'u_stat_counters._2737_',
    'u_stat_counters._2738_',
    'u_stat_counters._2739_',
    'u_stat_counters._2740_',
    'u_stat_counters._2741_',
    'u_stat_counters._2742_',
    'u_stat_counters._2743_',
    'u_stat_counters._2744_',
    'u_stat_counters._2745_',
    'u_stat_counters._2746_',
    'u_stat_counters._2747_',
    'u_stat_counters._2748_',
    'u_stat_counters._2749_',
    'u_stat_counters._2750_',
    'u_stat_counters._2751_',
    'u_stat_counters._2752_',
    'u_stat_counters._2753_',
    'u_stat_counters._2754_',
    'u_stat_counters._2755_',
    'u_stat_counters._2756_',
    'u_stat_counters._2757_',
    'u_stat_counters._2758_',
    'u_stat_counters._2759_',
    'u_stat_counters._2760_',
    'u_stat_counters._2761_',
    'u_stat_counters._2762_',
    'u_stat_counters._2763_',
    'u_stat_counters._2764_',
    'u_stat_counters._2765_',
    'u_stat_counters._2766_',
    'u_stat_counters._2767_',
    'u_stat_counters._2768_',
    'u_stat_counters._2769_',
    'u_stat_counters._2770_',
    'u_stat_counters._2771_',
    'u_stat_counters._2772_',
    'u_stat_counters._2773_',
    'u_stat_counters._2774_',
    'u_stat_counters._2775_',
    'u_stat_counters._2776_',
    'u_stat_counters._2777_',
    'u_stat_counters._2778_',
    'u_stat_counters._2779_',
    'u_stat_counters._2780_',
    'u_stat_counters._2781_',
    'u_stat_counters._2782_',
    'u_stat_counters._2783_',
    'u_stat_counters._2784_',
    'u_stat_counters._2785_',
    'u_stat_counters._2786_',
    'u_stat_counters._2787_',
    'u_stat_counters._2788_',
    'u_stat_counters._2789_',
    'u_stat_counters._2790_',
    'u_stat_counters._2791_',
    'u_stat_counters._2792_',
    'u_stat_counters._2793_',
    'u_stat_counters.g_counter\[0\].u_gate._05_',
    'u_stat_counters.g_counter\[0\].u_gate._06_',
    'u_stat_counters.g_counter\[0\].u_gate._07_',
    'u_stat_counters.g_counter\[0\].u_gate._08_',
    'u_stat_counters.g_counter\[10\].u_gate._05_',
    'u_stat_counters.g_counter\[10\].u_gate._06_',
    'u_stat_counters.g_counter\[10\].u_gate._07_',
    'u_stat_counters.g_counter\[10\].u_gate._08_',
    'u_stat_counters.g_counter\[11\].u_gate._05_',
    'u_stat_counters.g_counter\[11\].u_gate._06_',
    'u_stat_counters.g_counter\[11\].u_gate._07_',
    'u_stat_counters.g_counter\[11\].u_gate._08_',
    'u_stat_counters.g_counter\[1\].u_gate._05_',
    'u_stat_counters.g_counter\[1\].u_gate._06_',
    'u_stat_counters.g_counter\[1\].u_gate._07_',
    'u_stat_counters.g_counter\[1\].u_gate._08_',
    'u_stat_counters.g_counter\[2\].u_gate._05_',
    'u_stat_counters.g_counter\[2\].u_gate._06_',
    'u_stat_counters.g_counter\[2\].u_gate._07_',
    'u_stat_counters.g_counter\[2\].u_gate._08_',
    'u_stat_counters.g_counter\[3\].u_gate._05_',
    'u_stat_counters.g_counter\[3\].u_gate._06_',
    'u_stat_counters.g_counter\[3\].u_gate._07_',
    'u_stat_counters.g_counter\[3\].u_gate._08_',
    'u_stat_counters.g_counter\[4\].u_gate._05_',
    'u_stat_counters.g_counter\[4\].u_gate._06_',
    'u_stat_counters.g_counter\[4\].u_gate._07_',
    'u_stat_counters.g_counter\[4\].u_gate._08_',
    'u_stat_counters.g_counter\[5\].u_gate._05_',
    'u_stat_counters.g_counter\[5\].u_gate._06_',
    'u_stat_counters.g_counter\[5\].u_gate._07_',
    'u_stat_counters.g_counter\[5\].u_gate._08_',
    'u_stat_counters.g_counter\[6\].u_gate._05_',
    'u_stat_counters.g_counter\[6\].u_gate._06_',
    'u_stat_counters.g_counter\[6\].u_gate._07_',
    'u_stat_counters.g_counter\[6\].u_gate._08_',
    'u_stat_counters.g_counter\[7\].u_gate._05_',
    'u_stat_counters.g_counter\[7\].u_gate._06_',
    'u_stat_counters.g_counter\[7\].u_gate._07_',
    'u_stat_counters.g_counter\[7\].u_gate._08_',
    'u_stat_counters.g_counter\[8\].u_gate._05_',
    'u_stat_counters.g_counter\[8\].u_gate._06_',
    'u_stat_counters.g_counter\[8\].u_gate._07_',
    'u_stat_counters.g_counter\[8\].u_gate._08_',
    'u_stat_counters.g_counter\[9\].u_gate._05_',
    'u_stat_counters.g_counter\[9\].u_gate._06_',
    'u_stat_counters.g_counter\[9\].u_gate._07_',
    'u_stat_counters.g_counter\[9\].u_gate._08_',
]
